LEF stand-in for the hand-off check

# Four-state simulator for the check scripts

# The scripts fill in {filelist} and {top}
FOUR_STATE_SIM ?= poppy sim -f {filelist} --top {top} --seed 1 --threads 4 --build-threads 4

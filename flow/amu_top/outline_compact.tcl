# Release 1.1 compact outline

# No blocks across the die
# The port pins stand within the spine, whose south end holds the port logic.
set south_height 0.0
set north_height 0.0

# Every south pin within the spine on M3, M5 and M7, the AHB pins over the spine on the north edge
set pin_plan spine

# Regions for the port registers, the link registers beside each bank and the AHB slave
set placement_regions 1

# Top registers clocked ahead of the banks' mean register arrival at SS, in ps
set register_lead 0.0

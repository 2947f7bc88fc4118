# Release 1.1 compact outline

# No blocks across the die
# The port pins stand within the spine, whose south end holds the port logic.
set south_height 0.0
set north_height 0.0

# Every south pin within the spine on M3, M5 and M7, the AHB pins over the spine on the north edge
set pin_plan spine

# Regions for the link registers and response buffers beside each bank, and for the AHB slave
# The port registers need none, since their pins hold them at the south end.
set placement_regions {link response ahb}

# Top registers clocked ahead of the banks' mean register arrival at SS, in ps, on global-route estimates
# The lead lies between the bank's earliest-input budget and the hold margin into the top. Where the
# register tree comes later than that, the trunk to the banks is delayed. Run 22 reached 17.8 ps for a
# target of 25 ps and put the bank inputs 25.6 ps before the banks' mean clock at FF, 0.6 ps beyond
# the budget, with 37.8 ps of hold left into the top, so the target is one buffer step lower.
set register_lead 12.0
set trunk_delay 1

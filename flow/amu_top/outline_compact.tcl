# Release 1.1 compact outline

# No blocks across the die
# The port pins stand within the spine, whose south end holds the port logic.
set south_height 0.0
set north_height 0.0

# Every south pin within the spine on M3, M5 and M7, the AHB pins over the spine on the north edge
set pin_plan spine

# Regions for the link registers and response buffers beside each bank, and for the AHB slave
# The port registers need none, since their pins hold them at the south end.
set placement_regions {link response ahb outputs}

# Top registers clocked ahead of the banks' mean register arrival at SS, in ps, on global-route estimates
# The lead lies between the bank's earliest-input budget and the hold margin into the top. Where the
# register tree comes later than that, the trunk to the banks is delayed. At 1.000 ns, with the bank's
# final views, run 25e measured flat at FF the earliest bank input 22.8 ps before the banks' mean clock
# (25 ps allowed) and 34.4 ps of hold into the top (20 ps kept), with a lead of 28.8 ps at FF and 34.0 ps
# at SS. The top's registers may so move 2.2 ps earlier or 14.4 ps later at FF, a lead between 14.4 and
# 31.0 ps at FF. The middle, 22.7 ps, is 26 ps at SS by that run's ratio.
set register_lead 26.0
set trunk_delay 1

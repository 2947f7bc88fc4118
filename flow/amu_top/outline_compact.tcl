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
# final views and the banks placed at their mean arrival, run 27a measured flat at FF the earliest bank
# input 30.4 ps before the banks' mean clock (25 ps allowed) and 37.0 ps of hold into the top (20 ps
# kept), with a lead of 29.5 ps at FF and 29.7 ps at SS. The top's registers must so move 5.4 to 17.0 ps
# later at FF, a lead between 12.5 and 24.1 ps. The stage moves the registers in buffer steps of about
# 17 ps, so it cannot reach the middle (18 ps) from the 25.8 ps that its estimate read: a target of 14 ps
# takes one more step, to about 12 ps at FF, which keeps the bank inputs within their budget. Hold into the
# top is then near its 20 ps margin, and the repair pads what falls under it.
set register_lead 14.0
set trunk_delay 1

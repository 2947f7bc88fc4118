create_clock -name fab_clk -period 1000 [get_ports fab_clk]

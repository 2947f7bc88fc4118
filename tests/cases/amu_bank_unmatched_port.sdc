# Bank constraints with a port that does not exist

create_clock -name fab_clk -period 1111 [get_ports fab_clk]
set_input_delay -clock fab_clk 600 [get_ports req_vaild]

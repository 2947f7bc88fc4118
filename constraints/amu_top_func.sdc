# Top, functional mode

create_clock -name fab_clk -period 1000 [get_ports fab_clk]

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Port budgets
set request_budget 555
set ahb_budget 445
set scan_budget 555

source [file join [file dirname [info script]] amu_top_common.sdc]

# Top, scan shift

create_clock -name fab_clk -period 10000 [get_ports fab_clk]

# Scan shifts in this mode, with scan_en held high
set_case_analysis 1 [get_ports scan_en]

# Port budgets
set request_budget 5000
set ahb_budget 5000
set scan_budget 5000

source [file join [file dirname [info script]] amu_top_common.sdc]

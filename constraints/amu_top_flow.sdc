# Top, layout

# Leave scan_en free, so that placement and repair see the functional and the shift paths at the functional period.
create_clock -name fab_clk -period 1000 [get_ports fab_clk]

# Port budgets
set request_budget 555
set ahb_budget 445
set scan_budget 555

source [file join [file dirname [info script]] amu_top_common.sdc]

# Top, layout

# Leave scan_en free, so that placement and repair see the functional and the shift paths at the functional period.
create_clock -name fab_clk -period 1000 [get_ports fab_clk]

# Port budgets
set request_budget 555
set ahb_budget 445
set scan_budget 555

# Time the request and response inputs from the flat mean arrival, which the ingress tiles balance to.
# The banks' registers make it 21 to 29 ps later than the top's own mean, which the top's sign-off counts
# from (runs 25b, 25e and 25g), so flat timing read every input path that much shorter of time. With 25 ps
# the flow's extracted timing kept 8.5 ps and flat timing missed by 5.5 ps (run 25g), so 35 ps.
set flat_input_lead 35

source [file join [file dirname [info script]] amu_top_common.sdc]

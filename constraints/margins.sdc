# Fabric clock margins

# Uncertainty
set_clock_uncertainty -setup 35 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The register file macro has a typical view only, so it gets twice the derate of the cells.
# Its setup and hold checks grow by the same 10% at both ends (55 ps for its 50 ps checks), since an
# early check derate below 1 would shrink the hold requirement.
# The bank holds it, and the top sees it only when both levels are read flat.
set register_file [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $register_file]} {
  set_timing_derate -early 0.90 -cell_delay $register_file
  set_timing_derate -late 1.10 -cell_delay $register_file
  set_timing_derate -early 1.10 -cell_check $register_file
  set_timing_derate -late 1.10 -cell_check $register_file
}

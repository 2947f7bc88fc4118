# Top timing repair behind the tree

set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
load_stage 10_cts 1

set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corners tree

# Repair slew and load of the new nets
repair_design

# Repair setup at SS in the functional mode, then hold at both corners
# Both margins cover what sign-off and flat timing were seen to lose against the flow's estimate.
# The delay cells are freed for hold alone, since one of them stands for two or three buffers.
functional_mode 1
repair_timing -setup -setup_margin 30
functional_mode 0
report_corners setup
set hold_cells {HB*xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 20 -max_buffer_percent 30
set_dont_use $hold_cells
report_corners hold

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_arrivals $reports/clock_tree_repair.rpt
report_corners placed
report_design_area

save_stage 11_repair

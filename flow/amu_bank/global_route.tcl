# Bank global route

source [file join [file dirname [info script]] settings.tcl]
load_corners 11_repair

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Route on the gcell grid
file mkdir $report_dir
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners routed

# Repair what the routes changed, then route the touched nets again
global_route -start_incremental
repair_design
functional_mode 1
repair_timing -setup -setup_margin $setup_margin
functional_mode 0
swap_failing_to_slvt $setup_margin
report_flavours slvt
unset_dont_use $hold_cells
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
repair_timing -hold -hold_margin $scan_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
report_corners held

# Repair setup once more, since hold buffers at the register files' write data pins take up to 25 ps of it
functional_mode 1
repair_timing -setup -setup_margin $setup_margin
functional_mode 0
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners repaired
check_placement -verbose
report_design_area

save_stage 12_global_route

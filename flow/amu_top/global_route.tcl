# Top global route

set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
load_stage 11_repair 1

# Repair against the banks' output budgets, not their built delays
source $::env(FLOW_DIR)/budgets.tcl
time_bank_outputs_at_budgets

set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment M2-M7 0.25

# Route on the gcell grid
global_route -congestion_report_file $reports/congestion_routed.rpt -verbose
estimate_parasitics -global_routing
report_corners routed

# Repair what the routes changed, then route the touched nets again
global_route -start_incremental
repair_design
functional_mode 1
repair_timing -setup -setup_margin 30
functional_mode 0
set hold_cells {HB*xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_functional_then_scan_hold 30
set_dont_use $hold_cells

# Buffer again every input whose port buffer setup repair took out
# Sign-off wants a buffer at each port, and holding the port buffers unchanged cost 45 ps of setup.
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {$name eq "fab_clk" || ([llength $loads] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $loads]] is_buffer])} {
    continue
  }
  regsub -all {[^A-Za-z0-9]+} $name _ stem
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -buffer_name input_$stem -net_name input_$stem
  puts "global-route: $name buffered again"
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement -verbose
report_clock_arrivals $reports/clock_tree_global_route.rpt
report_corners repaired
report_design_area

save_stage 12_global_route

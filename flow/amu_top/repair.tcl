# Top timing repair behind the tree

set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
load_stage 10_cts 1

# Repair against the banks' output budgets, not their built delays
source $::env(FLOW_DIR)/budgets.tcl
time_bank_outputs_at_budgets

# Time on global routes
# Placement estimates price the trunk apart from the register tree, which hangs on the port beside it,
# so on them the top's registers came about 50 ps early against the banks at FF, and hold repair put
# 6,500 buffers on the links that global routes and extraction show to need none (run 22).
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion
estimate_parasitics -global_routing
report_corners tree

# Repair slew and load of the new nets
repair_design

# Repair setup at SS in the functional mode, then hold at both corners
# The setup margin and the functional hold margin cover what sign-off and flat timing were seen to lose
# against the flow's estimate.
# The delay cells are freed for hold alone, since one of them stands for two or three buffers.
functional_mode 1
repair_timing -setup -setup_margin 30
functional_mode 0
report_corners setup
set hold_cells {HB*xp67_ASAP7_75t_L}
unset_dont_use $hold_cells

# Delay the request bits behind their port buffers, ahead of the loads that want it
# With no earliest arrival given, a request bit reaches the port registers up to 40 ps too early for hold
# at FF. Repaired at the registers, the delay sits behind their input multiplexers and also delays the
# selects that reqP_valid drives, and on a bit that the host check reads it went onto the port's net
# ahead of the check, the top's longest paths (run 22). Here each bit waits only on the branches that
# have setup to spare.
proc pin_slack {pin check} {
  return [tcl::mathfunc::min [get_property $pin slack_${check}_rise] [get_property $pin slack_${check}_fall]]
}
set port_delays 0
# At 1.000 ns, with the port registers after the flat mean, three rounds left 398 bits short, and hold
# repair then put their delay on the registers' D pins, on the valid bit's paths too (run 25b).
for {set round 0} {$round < 6} {incr round} {
  set late [dict create]
  set branches {}
  foreach port [get_ports {req*_valid req*_header* req*_operand*}] {
    set buffers [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $buffers] != 1} {
      continue
    }
    set net [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $buffers]]/Y]]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lappend branches [list [get_full_name $net] $load]
    }
  }
  # Read setup in the functional mode and hold in the flow mode, each in one pass
  functional_mode 1
  set setups [lmap branch $branches {pin_slack [lindex $branch 1] max}]
  functional_mode 0
  foreach branch $branches setup $setups {
    lassign $branch net load
    if {[pin_slack $load min] < $hold_margin && $setup > 60.0} {
      dict lappend late $net $load
    }
  }
  if {[dict size $late] == 0} {
    break
  }
  dict for {net loads} $late {
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins $loads \
      -buffer_name port_hold${round}_$port_delays -net_name port_hold_net${round}_$port_delays
    incr port_delays
  }
  puts "repair: round $round delayed [dict size $late] request bits behind their port buffers"
}

repair_functional_then_scan_hold 30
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

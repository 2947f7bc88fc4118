# Bank timing repair behind the tree

source [file join [file dirname [info script]] settings.tcl]
load_corners 10_cts

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
report_corners tree

# Repair slew and load of the new nets
repair_design

# Repair setup in the functional mode, then swap what still fails to SLVT, then hold at both corners
functional_mode 1
repair_timing -setup -setup_margin $setup_margin
functional_mode 0
report_corners setup
if {[swap_failing_to_slvt $setup_margin] > 0} {
  functional_mode 1
  repair_timing -setup -setup_margin $setup_margin
  functional_mode 0
}
report_corners slvt
report_flavours slvt
# Repair hold of the functional paths, with the scan inputs' checks off, then of the scan links.
# Each group has its own margin, from how far extraction moved its hold below this stage's estimate.
# The delay cells are freed for this step alone, since one of them stands for two or three buffers.
unset_dont_use $hold_cells
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
report_corners functional_hold
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
repair_timing -hold -hold_margin $scan_hold_margin -max_buffer_percent $hold_buffer_percent
report_corners hold
set_dont_use $hold_cells

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners placed

# Count the hold buffers and those that feed SRAM pins
set hold_buffers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  dict incr hold_buffers all
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        regsub {\[.*} [[$load getMTerm] getName] {} pin
        dict incr hold_buffers $pin
      }
    }
  }
}
puts "repair: hold buffers $hold_buffers"
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -to [get_pins -of_objects [get_cells -hier *u_macro]] -format end \
    -group_path_count 5
}
report_design_area

save_stage 11_repair

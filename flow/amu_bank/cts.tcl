# Bank clock tree

source [file join [file dirname [info script]] settings.tcl]
load_corners 8_detail_place 0

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Buffer every switching port, so that the top drives and loads a known cell
estimate_parasitics -placement
buffer_ports

# Place each SRAM clock pin's gate beside the pin
# The gate is then the only cell between a leaf of the register tree and the pin, so that the pin is
# balanced with the flops and not given a macro tree of its own.
foreach inst [macro_instances] {
  set macro_box [$inst getBBox]
  foreach name $macro_clock_pins {
    set iterm [$inst findITerm $name]
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      error "cts: [$inst getName]/$name is not driven by a clock gate"
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
    set width [[$driver getMaster] getWidth]
    set x [expr {$pin_x + $side * round(($macro_halo + 1.0) * $dbu) - ($side < 0 ? $width : 0)}]
    $driver setLocation $x $pin_y
    $driver setPlacementStatus PLACED
    puts [format "cts: %s beside %s/%s at %.1f %.1f um" [$driver getName] [$inst getName] $name \
      [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  }
}
detailed_placement

# Build the register tree
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

# Legalize the tree
detailed_placement

# Stitch the chains again by clock leaf, so that a scan link rarely crosses between branches
source [file join [file dirname [info script]] scan_tree_stitch.tcl]

# Read the constraints again, so that port budgets count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report insertion and skew, from the bank pin to every flop and SRAM clock pin
file mkdir $report_dir
set report $report_dir/clock_tree.rpt
file delete $report
foreach corner {slow fast} {
  report_clock_latency -scenes $corner >> $report
  report_clock_skew -setup -scenes $corner >> $report
  report_clock_skew -hold -scenes $corner >> $report
}
foreach inst [macro_instances] {
  foreach name $macro_clock_pins {
    set net [[$inst findITerm $name] getNet]
    puts "cts: [$inst getName]/$name on [$net getName]"
  }
}
set channel [open $report]
puts [read $channel]
close $channel
report_corners cts

save_stage 10_cts

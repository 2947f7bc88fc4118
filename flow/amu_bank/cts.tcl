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

# Move each SRAM's clock pins off fab_clk onto a buffer beside them.
# Left on fab_clk, the SRAMs get a macro tree of their own, clocked apart from their registers.
# Behind a buffer they are balanced with the flops, and the buffer hangs on a leaf of the register tree.
foreach inst [macro_instances] {
  set pin_x 0.0
  set pin_y 0.0
  set loads {}
  foreach name $macro_clock_pins {
    set box [[$inst findITerm $name] getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $macro_clock_pins]}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $macro_clock_pins]}]
    lappend loads [get_pins [$inst getName]/$name]
  }
  set macro_box [$inst getBBox]
  set side [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2.0 ? 1 : -1}]
  set x [expr {$pin_x / $dbu + $side * ($macro_halo + 1.0)}]
  set y [expr {$pin_y / $dbu}]
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ stem
  insert_buffer -buffer_cell $macro_clock_buffer -net [get_nets fab_clk] -load_pins $loads \
    -location [list $x $y] -buffer_name clkbuf_macro_$stem -net_name clknet_macro_$stem
  puts [format "cts: %s clocked through a buffer at %.1f %.1f um" [$inst getName] $x $y]
}
detailed_placement

# Build the register tree
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

# Legalize the tree
detailed_placement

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

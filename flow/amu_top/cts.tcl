# Top clock tree

set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
load_stage 8_place

set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# Buffer every switching port
estimate_parasitics -placement
buffer_ports

# Find the spine and each bank's clock pin
set west_edge 0
set east_edge [ord::dbu_to_microns [[$block getDieArea] xMax]]
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "amu_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set west_edge [expr {max($west_edge, [ord::dbu_to_microns [$box xMax]])}]
  } else {
    set east_edge [expr {min($east_edge, [ord::dbu_to_microns [$box xMin]])}]
  }
  set pin_box [[$inst findITerm fab_clk] getBBox]
  dict set bank_pins [$inst getName] [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
}
set spine_x [expr {($west_edge + $east_edge) / 2.0}]
puts [format "cts: spine centre at x %.3f um" $spine_x]

# Find the gap between M7 supply straps nearest the spine centre
# A strap runs along the centre. With the trunk buffers on its axis, the M7 wires left it through long M6 jogs.
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
  }
}
set straps [lsort -real -index 0 -unique $straps]
set trunk_x $spine_x
set best_distance inf
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
  set middle [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
  if {abs($middle - $spine_x) < $best_distance} {
    set best_distance [expr {abs($middle - $spine_x)}]
    set trunk_x $middle
  }
}
puts [format "cts: trunk at x %.3f um, between M7 straps" $trunk_x]

# Give each row of banks a buffer on the spine between its two clock pins
# Both banks of a row have their pins at the same height, so the two branches are equal.
set row_buffer BUFx12f_ASAP7_75t_L
set row_y {}
for {set row 0} {$row < 4} {incr row} {
  set west u_bank[expr {2 * $row}]
  set east u_bank[expr {2 * $row + 1}]
  set y [dict get $bank_pins $west]
  if {abs($y - [dict get $bank_pins $east]) > 0.01} {
    error "cts: clock pins of $west and $east are not level"
  }
  lappend row_y $y
  insert_buffer -buffer_cell $row_buffer -net [get_nets fab_clk] \
    -load_pins [get_pins [list $west/fab_clk $east/fab_clk]] \
    -location [list $spine_x $y] -buffer_name clk_row$row -net_name clknet_row$row
}

proc driver_of {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    return [get_full_name [get_cells -of_objects $pin]]
  }
  error "cts: no driver on $pin_name"
}
set row_buffers [lmap pin {u_bank0/fab_clk u_bank2/fab_clk u_bank4/fab_clk u_bank6/fab_clk} {driver_of $pin}]

# Fork the trunk into the south and north pairs of rows, then join them at the middle
set trunk_buffer BUFx16f_ASAP7_75t_L
lassign $row_y y0 y1 y2 y3
set south_y [expr {($y0 + $y1) / 2.0}]
set north_y [expr {($y2 + $y3) / 2.0}]
set middle_y [expr {($south_y + $north_y) / 2.0}]
insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins [list [lindex $row_buffers 0]/A [lindex $row_buffers 1]/A]] \
  -location [list $trunk_x $south_y] -buffer_name clk_trunk_south -net_name clknet_trunk_south
insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins [list [lindex $row_buffers 2]/A [lindex $row_buffers 3]/A]] \
  -location [list $trunk_x $north_y] -buffer_name clk_trunk_north -net_name clknet_trunk_north
set south_buffer [driver_of [lindex $row_buffers 0]/A]
set north_buffer [driver_of [lindex $row_buffers 2]/A]
insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins [list $south_buffer/A $north_buffer/A]] \
  -location [list $trunk_x $middle_y] -buffer_name clk_trunk_middle -net_name clknet_trunk_middle
set middle_buffer [driver_of $south_buffer/A]

# Drive the trunk from a buffer beside the port
insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins $middle_buffer/A] \
  -location [list $trunk_x 4.0] -buffer_name clk_trunk_root -net_name clknet_trunk_root
set root_buffer [driver_of $middle_buffer/A]
set trunk_buffers [concat [list $root_buffer $middle_buffer $south_buffer $north_buffer] $row_buffers]
puts "cts: trunk buffers [join $trunk_buffers {, }]"
puts [format "cts: rows at %s um, forks at %.3f and %.3f, middle at %.3f" \
  [join [lmap y $row_y {format %.3f $y}] {, }] $south_y $north_y $middle_y]

# Legalize the trunk near its planned places and hold it there
detailed_placement
foreach name $trunk_buffers {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $trunk_buffers]

# Route the trunk on double spacing
# The trunk nets reach no register, so the clock layer range above keeps them on M6 and M7. Double width
# is left out, because the router writes wide clock wires at the least width as taper (the cuts under
# them would have to be as wide).
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_nets {}
foreach name $trunk_buffers {
  set net [[[$block findInst $name] findITerm Y] getNet]
  lappend trunk_nets [$net getName]
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: trunk nets [join $trunk_nets {, }]"

# Keep the repairs off the trunk nets
# Without this, slew repair behind the tree put three buffers (150 ps) on the root's 150 um net at 1.000 ns,
# after the lead had been set, and the banks came 150 ps after the top's registers (run 25a).
set_dont_touch [get_nets $trunk_nets]

# Build the register tree with the trunk taken off the port net
# Left on the port net, the trunk root is a sink that carries the bank's latency, and the tree delays
# every register to meet it. With the gated branches balanced too, that put the top's registers 44 ps
# after the banks (run 22), and delaying the trunk to restore the lead took the banks close to the
# insertion cap. Built alone, the tree gives the top's registers their own latency, and the step
# after it delays them to the lead. With the trunk off, the tree is built through the clock gates of
# the port, response and link registers and balances their branches with the rest.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
functional_mode 1

set trunk_input [[$block findInst $root_buffer] findITerm A]
set port_net [$trunk_input getNet]
unset_dont_touch [get_cells $root_buffer]
$trunk_input disconnect
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Hang the trunk on the port net again, beside the register tree's root
$trunk_input connect $port_net
set_dont_touch [get_cells $root_buffer]
puts "cts: trunk root on [$port_net getName] again"

# Legalize the tree
detailed_placement

# Read the bank's own latency from its Liberty, at the slew on its clock pin
# Its min_clock_tree_path and max_clock_tree_path give the earliest and the latest of its registers, and
# the top's registers aim at the middle.
proc bank_clock_latency {slew {library BANK_LIB}} {
  set channel [open $::env($library)]
  set text [read $channel]
  close $channel
  set sum 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set start [string first $type $text [string first {pin("fab_clk")} $text]]
    if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)} $text -> template values]} {
      error "cts: the bank Liberty has no $type on fab_clk"
    }
    regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]+)"\)} $text -> index
    set slews [split $index ,]
    set delays [split $values ,]
    for {set point 1} {$point < [llength $slews] - 1 && [lindex $slews $point] < $slew} {incr point} {}
    set low [lindex $slews [expr {$point - 1}]]
    set high [lindex $slews $point]
    set share [expr {($slew - $low) / ($high - $low)}]
    set sum [expr {$sum + [lindex $delays [expr {$point - 1}]] * (1 - $share) + [lindex $delays $point] * $share}]
  }

  # Move from the middle of the two to the mean, which the bank's view stage measured
  # Most registers sit near the latest, and the middle put the banks 15.5 ps early against flat timing (run 25e).
  set summary [file rootname $::env($library)]_clock.txt
  set channel [open $summary]
  set text [read $channel]
  close $channel
  if {![regexp {mean_past_middle (-?[0-9.]+)} $text -> past]} {
    error "cts: no mean_past_middle in $summary"
  }
  return [expr {$sum / 2 + $past}]
}

# Compare the banks' registers with the top's, in ps, on late arrivals at SS or early arrivals at FF
proc clock_imbalance {{check max}} {
  set library [dict get {max BANK_LIB min BANK_FAST_LIB} $check]
  set bank_sum 0.0
  set banks [get_pins -hierarchical */fab_clk]
  foreach pin $banks {
    set bank_sum [expr {$bank_sum + [get_property $pin arrival_${check}_rise] \
      + [bank_clock_latency [get_property $pin slew_${check}_rise] $library]}]
  }
  set register_sum 0.0
  set registers 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "amu_bank"} {
      set register_sum [expr {$register_sum + [get_property $pin arrival_${check}_rise]}]
      incr registers
    }
  }
  set bank_mean [expr {$bank_sum / [llength $banks]}]
  set register_mean [expr {$register_sum / $registers}]
  set corner [dict get {max SS min FF} $check]
  puts [format "cts: %s bank registers at %.1f ps, top registers at %.1f ps" $corner $bank_mean $register_mean]
  if {$check eq "max"} {
    set ::bank_mean $bank_mean
    set ::register_mean $register_mean
  }
  return [expr {$bank_mean - $register_mean}]
}

# Bring the top's registers to the banks' own less the outline's lead
# Placement estimates price the long trunk wires 50 ps low against extraction, so the trunk is measured on
# global routes. Each round puts one buffer, beside the root, ahead of the register tree where the top's
# registers are early, or ahead of the trunk where the outline lets the banks be delayed.
set delay_buffer BUFx12f_ASAP7_75t_L
set root_box [[$block findInst $root_buffer] getBBox]
set root_x [ord::dbu_to_microns [$root_box xMin]]
set root_y [ord::dbu_to_microns [$root_box yMin]]
set step 20.0
set_global_routing_layer_adjustment M2-M7 0.25
for {set round 0} {$round < 12} {incr round} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  clock_imbalance min
  set imbalance [clock_imbalance]
  if {$imbalance >= $register_lead + $step / 2} {
    set net [get_nets -of_objects [get_pins $root_buffer/A]]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_full_name $pin] ne "$root_buffer/A"} {
        lappend loads $pin
      }
    }
    insert_buffer -buffer_cell $delay_buffer -load_pins $loads -location [list $root_x $root_y] \
      -buffer_name clk_register_delay$round -net_name clknet_register_delay$round
    puts [format "cts: register tree delayed by one more buffer, %.1f ps short before" $imbalance]
  } elseif {$trunk_delay && $imbalance <= $register_lead - $step / 2} {
    unset_dont_touch [get_cells $root_buffer]
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $root_buffer/A] -location [list $root_x $root_y] \
      -buffer_name clk_trunk_delay$round -net_name clknet_trunk_delay$round
    set_dont_touch [get_cells $root_buffer]
    puts [format "cts: trunk delayed by one more buffer, the registers %.1f ps ahead before" $imbalance]
  } else {
    break
  }
  detailed_placement
}
check_placement -verbose

# Bring the port and output registers to the flat mean arrival
# The ingress tiles balance to the flat mean that the port budgets count from, and the banks' registers
# make up most of it. At the south end of the trunk these registers come early, which the request
# inputs lose in setup. Each round puts one buffer ahead of the port registers on each of their leaves.
# A bank has 4,897 flops and 18 register-file clock pins.
set bank_registers 4915
# At 1.000 ns the port registers aim 10 ps after the flat mean as global routes estimate it, which
# extraction put 4 ps before the flat mean (run 25b). Aimed later, at 25 ps, they landed 18 ps after it
# and the request bits needed that much more hold delay, some of it on the valid bit's paths (run 25d).
set port_offset 10.0
set top_registers [llength [all_registers -clock_pins]]
proc port_clock_pins {} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^g_(port|output)} [get_full_name $cell]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {[string match ICG* [get_property $driver ref_name]]} {
      set pin [get_pins [get_full_name $driver]/CLK]
      set net [get_nets -of_objects $pin]
    }
    dict lappend leaves [get_full_name $net] $pin
  }
  dict for {net pins} $leaves {
    dict set leaves $net [lsort -unique $pins]
  }
  return $leaves
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
for {set round 0} {$round < 5} {incr round} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set imbalance [clock_imbalance]
  set bank_mean $::bank_mean
  set top_mean $::register_mean
  set flat_mean [expr {(8 * $bank_registers * $bank_mean + $top_registers * $top_mean) / (8 * $bank_registers + $top_registers)}]
  set leaves [port_clock_pins]
  set port_pins [concat {*}[dict values $leaves]]
  set port_mean [mean_arrival $port_pins]
  puts [format "cts: port registers at %.1f ps, flat mean %.1f ps, %d leaves" $port_mean $flat_mean [dict size $leaves]]
  if {$port_mean >= $flat_mean + $port_offset - $step / 2} {
    break
  }
  set index 0
  dict for {net pins} $leaves {
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins \
      -buffer_name clk_port_delay${round}_$index -net_name clknet_port_delay${round}_$index
    incr index
  }
  detailed_placement
}
check_placement -verbose

# Stitch the top's chain segments again by clock leaf, so that a scan link rarely crosses between branches
source $::env(FLOW_DIR)/tree_stitch.tcl
detailed_placement

# Read the constraints again, so that port budgets count from the mean arrival at the registers
functional_mode 0
load_stage_constraints
estimate_parasitics -placement
report_clock_arrivals $reports/clock_tree_cts.rpt
report_corners cts

save_stage 10_cts

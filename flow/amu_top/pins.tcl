# Pin placement

source $::env(FLOW_DIR)/libraries.tcl
load_stage 2_banks

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Find the spine between the bank columns
set west_edge 0
set east_edge $die_width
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
}
set spine_center [expr {($west_edge + $east_edge) / 2.0}]
puts [format "pins: spine from %.3f to %.3f um" $west_edge $east_edge]

if {$pin_plan eq "slices"} {
  # Pin the clock under the spine
  # Place it on an M5 track at the middle of the south edge.
  set clock_x [expr {round(($spine_center - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name fab_clk -layer M5 -location [list $clock_x 0.2] -pin_size {0.024 0.4}

  # Give each request port a slice of the south edge, west to east
  set port_slice 72.0
  set south_start [expr {$spine_center - 2 * $port_slice}]
  for {set port 0} {$port < 4} {incr port} {
    set begin [expr {$south_start + $port * $port_slice}]
    set end [expr {$begin + $port_slice - 2.0}]
    set names [get_ports [list req${port}_* rsp${port}_*]]
    set_io_pin_constraint -pin_names $names -region bottom:$begin-$end
  }

  # Keep reset and scan beside the clock
  set names [get_ports {fab_rst_n scan_*}]
  set_io_pin_constraint -pin_names $names \
    -region bottom:[expr {$spine_center - 12.0}]-[expr {$spine_center + 12.0}]

  # Put the AHB slave's pins on the north edge over the spine
  set names [get_ports ahb_*]
  set_io_pin_constraint -pin_names $names \
    -region top:[expr {$west_edge + 2.0}]-[expr {$east_edge - 2.0}]

  place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 0.144 -corner_avoidance 2.0
} else {
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set core_left [ord::dbu_to_microns [$core xMin]]

  # Collect pin slots on one layer's tracks between two x, every few tracks, clear of the supply straps
  # A wire from a pin under a strap would have to leave its track before the core's first row.
  proc pin_slots {layer_name tracks low high} {
    global block tech core_left vertical_straps
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set positions [lmap x [$grid getGridX] {ord::dbu_to_microns $x}]
    set track_pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
    set keep_out {}
    if {[dict exists $vertical_straps $layer_name]} {
      lassign [dict get $vertical_straps $layer_name] width spacing pitch offset
      set clearance [expr {$width / 2.0 + 0.1}]
      for {set x [expr {$core_left + $offset}]} {$x < $high + $pitch} {set x [expr {$x + $pitch}]} {
        lappend keep_out $x [expr {$x + $width + $spacing}]
      }
    }
    set slots {}
    set next -1
    foreach x $positions {
      if {$x < $low || $x > $high} {
        continue
      }
      if {$next >= 0 && $x < $next - 1e-6} {
        continue
      }
      set clear 1
      foreach strap $keep_out {
        if {abs($x - $strap) < $clearance} {
          set clear 0
        }
      }
      if {$clear} {
        lappend slots [list $x $layer_name]
        set next [expr {$x + $tracks * $track_pitch}]
      }
    }
    return $slots
  }

  # Place pins in order on slots taken west to east
  proc place_on_slots {names slots y} {
    set widths {M3 0.018 M5 0.024 M7 0.032}
    if {[llength $names] > [llength $slots]} {
      error "pins: [llength $names] pins for [llength $slots] slots"
    }
    foreach name $names slot [lrange $slots 0 [expr {[llength $names] - 1}]] {
      lassign $slot x layer_name
      place_pin -pin_name $name -layer $layer_name -location [list $x $y] \
        -pin_size [list [dict get $widths $layer_name] 0.084] -force_to_die_boundary
    }
  }

  # Find where the clock trunk rises, midway between the two M7 straps nearest the spine's centre
  lassign [dict get $vertical_straps M7] width spacing pitch offset
  set trunk_x $spine_center
  set best_distance inf
  for {set x [expr {$core_left + $offset}]} {$x < $east_edge} {set x [expr {$x + $pitch}]} {
    foreach middle [list [expr {$x + ($width + $spacing) / 2.0}] [expr {$x + ($width + $spacing + $pitch) / 2.0}]] {
      if {abs($middle - $spine_center) < $best_distance} {
        set best_distance [expr {abs($middle - $spine_center)}]
        set trunk_x $middle
      }
    }
  }

  # Pin the clock on the M5 track nearest the trunk
  # M7 keeps clear of the trunk for a micron each side.
  set clock_slot [lindex [pin_slots M5 1 [expr {$trunk_x - 0.2}] [expr {$trunk_x + 0.2}]] 0]
  set clock_x [lindex $clock_slot 0]
  place_on_slots fab_clk [list $clock_slot] 0

  # Gather the south slots across the spine: M3 and M5 every 0.144 um, M7 every 0.192 um
  set slots [concat \
    [pin_slots M3 4 $west_edge $east_edge] \
    [pin_slots M5 3 $west_edge [expr {$clock_x - 0.1}]] \
    [pin_slots M5 3 [expr {$clock_x + 0.1}] $east_edge] \
    [pin_slots M7 3 $west_edge [expr {$trunk_x - 1.0}]] \
    [pin_slots M7 3 [expr {$trunk_x + 1.0}] $east_edge]]
  set slots [lsort -real -index 0 $slots]

  # Order the south pins: ports 0 and 1, reset and scan, ports 2 and 3
  set names {}
  foreach group {0 1 middle 2 3} {
    if {$group eq "middle"} {
      set patterns {fab_rst_n scan_*}
    } else {
      set patterns [list req${group}_* rsp${group}_*]
    }
    lappend names {*}[lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
  }
  if {[llength $names] > [llength $slots]} {
    error "pins: [llength $names] south pins for [llength $slots] slots in the spine"
  }

  # Spread the pins evenly over the slots
  set taken {}
  set step [expr {double([llength $slots]) / [llength $names]}]
  for {set index 0} {$index < [llength $names]} {incr index} {
    lappend taken [lindex $slots [expr {int($index * $step)}]]
  }
  place_on_slots $names $taken 0
  puts [format "pins: %d south pins on %d slots from %.3f to %.3f um, clock at %.3f um" \
    [llength $names] [llength $slots] [lindex $slots 0 0] [lindex $slots end 0] $clock_x]

  # Put the AHB slave's pins on the north edge over the middle of the spine, on M3 and M5
  set names [lsort -dictionary [lmap port [get_ports ahb_*] {get_full_name $port}]]
  set low [expr {$spine_center - 15.0}]
  set high [expr {$spine_center + 15.0}]
  set slots [lsort -real -index 0 [concat [pin_slots M3 4 $low $high] [pin_slots M5 3 $low $high]]]
  set taken {}
  set step [expr {double([llength $slots]) / [llength $names]}]
  for {set index 0} {$index < [llength $names]} {incr index} {
    lappend taken [lindex $slots [expr {int($index * $step)}]]
  }
  place_on_slots $names $taken $die_height
  puts [format "pins: %d AHB pins from %.3f to %.3f um" [llength $names] $low $high]
}

save_stage 3_pins

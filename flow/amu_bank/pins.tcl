# Bank pins

source [file join [file dirname [info script]] settings.tcl]
load_stage 3_macros

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_bottom + $core_top) / 2.0}]
set track_offset 0.012
set track_pitch 0.048

# Group the ports by function
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_property $source full_name]
  }
}
set groups {request operand response credit configuration reset scan}
set patterns {
  request {req_*}
  operand {req_operand*}
  response {rsp_*}
  credit {*credit*}
  configuration {cfg_*}
  reset {rst* *rst_n*}
  scan {scan_*}
}
set members [dict create]
foreach group $groups {
  dict set members $group {}
}
set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  set found ""
  foreach group {operand credit request response configuration reset scan} {
    foreach pattern [dict get $patterns $group] {
      if {$found eq "" && [string match $pattern $name]} {
        set found $group
      }
    }
  }
  if {$found eq ""} {
    lappend others $name
  } else {
    dict lappend members $found $name
  }
}
if {[llength $others] > 0} {
  puts "pins: ports outside every group go last: $others"
}

# Place a list of pins on the west edge between two heights, on M4 tracks
proc place_column {names low high} {
  global pin_layer track_offset track_pitch
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set pitch [expr {floor(($high - $low) / $count / $track_pitch) * $track_pitch}]
  if {$pitch < 2 * $track_pitch} {
    error "pins: $count pins do not fit between $low and $high um"
  }
  set track [expr {ceil(($low - $track_offset) / $track_pitch)}]
  set y [expr {$track_offset + $track * $track_pitch + $pitch / 2.0}]
  set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list 0 $y] -pin_size {0.24 0.024} \
      -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  puts [format "pins: %d from %.3f to %.3f um, pitch %.3f um" $count $low $high $pitch]
}

proc bus_order {names} {
  return [lsort -dictionary $names]
}

# Put the clock in the middle of the edge
set clock_y [expr {$track_offset + round(($middle - $track_offset) / $track_pitch) * $track_pitch}]
foreach name $clock_ports {
  place_pin -pin_name $name -layer $pin_layer -location [list 0 $clock_y] -pin_size {0.24 0.024} \
    -force_to_die_boundary
  puts [format "pins: clock %s at %.3f um" $name $clock_y]
}

# Put the request and operand in the lower half
set gap 0.5
set lower [concat [bus_order [dict get $members operand]] [bus_order [dict get $members request]]]
place_column $lower [expr {$core_bottom + $gap}] [expr {$clock_y - $gap}]

# Put reset, configuration, credit, response and scan in the upper half
set upper {}
foreach group {reset configuration credit response scan} {
  lappend upper {*}[bus_order [dict get $members $group]]
}
lappend upper {*}[bus_order $others]
place_column $upper [expr {$clock_y + $gap}] [expr {$core_top - $gap}]

save_stage 4_pins

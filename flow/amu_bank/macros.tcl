# Macro placement

source [file join [file dirname [info script]] settings.tcl]
load_stage 2_scan_swap

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Sort the lock table from the data macros
set lock {}
set data {}
foreach inst [macro_instances] {
  if {[string match *lock* [$inst getName]]} {
    lappend lock $inst
  } else {
    lappend data $inst
  }
}
if {[llength $lock] != 1 || [llength $data] != 8} {
  error "expected one lock macro and eight data macros, found [llength $lock] and [llength $data]"
}
set lock [lindex $lock 0]

# Order the data macros by their instance names
set by_name [dict create]
foreach inst $data {
  dict set by_name [$inst getName] $inst
}
set data {}
foreach name [lsort -dictionary [dict keys $by_name]] {
  lappend data [dict get $by_name $name]
}

# Snap to the site grid, which starts at the core edge
proc snap {value} {
  global core_left
  return [expr {$core_left + floor(($value - $core_left) / 0.054) * 0.054}]
}

# Find the pin column of the macro and the M5 tracks
set master [[lindex [macro_instances] 0] getMaster]
set pin_left ""
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {$pin_left eq "" || [$geometry xMin] < $pin_left} {
        set pin_left [$geometry xMin]
        set pin_right [$geometry xMax]
      }
    }
  }
}
set master_width [$master getWidth]
set track_layer [[[ord::get_db] getTech] findLayer $pin_via_layer]
lassign [[$block findTrackGrid $track_layer] getGridPatternX 0] track_origin track_count track_step

# Move a macro west by less than one track, so that its pin column lies midway between two M5 tracks.
# The pins are 24 nm squares whose supply stripes start 24 nm inside the macro. A via pad dropped on a pin
# from a track that crosses it breaks spacing to a stripe, so no track may cross a pin, and the router then
# reaches every pin on M4 from the channel.
proc align_pins {x orientation} {
  global dbu pin_left pin_right master_width track_origin track_step
  set origin [expr {round($x * $dbu)}]
  if {$orientation eq "MY"} {
    set centre [expr {$origin + $master_width - ($pin_left + $pin_right) / 2}]
  } else {
    set centre [expr {$origin + ($pin_left + $pin_right) / 2}]
  }
  set wanted [expr {$centre - $track_step / 2}]
  set shift [expr {($wanted - $track_origin) % $track_step}]
  return [expr {double($origin - $shift) / $dbu}]
}

# Stand every macro on the south core edge
set macro_width [expr {[[$lock getMaster] getWidth] / double($dbu)}]
set macro_y $core_bottom

# Put the lock table beside the input stage with its pins to the west
set lock_x [align_pins [snap [expr {$core_left + $input_stage_width}]] R0]
place_macro -macro_name [$lock getName] -location [list $lock_x $macro_y] -orientation R0
puts [format "macro %-40s R0 %8.3f %8.3f" [$lock getName] $lock_x $macro_y]
set channels [list [list [expr {$lock_x - $pin_channel / 2}] $lock_x]]

# Pack the data pairs from the east edge, each pair facing one pin channel
set pair_width [expr {2 * $macro_width + $pin_channel}]
set back_gap [expr {2 * $macro_halo}]
set x [expr {$core_right - 4 * $pair_width - 3 * $back_gap}]
foreach {west east} $data {
  set west_x [align_pins [snap $x] MY]
  set east_x [align_pins [snap [expr {$x + $macro_width + $pin_channel}]] R0]
  place_macro -macro_name [$west getName] -location [list $west_x $macro_y] -orientation MY
  place_macro -macro_name [$east getName] -location [list $east_x $macro_y] -orientation R0
  lappend channels [list [expr {$west_x + $macro_width}] $east_x]
  puts [format "macro %-40s MY %8.3f %8.3f" [$west getName] $west_x $macro_y]
  puts [format "macro %-40s R0 %8.3f %8.3f" [$east getName] $east_x $macro_y]
  set x [expr {$x + $pair_width + $back_gap}]
}

foreach inst [macro_instances] {
  $inst setPlacementStatus LOCKED
}

# Keep cells off the macro edges
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Thin out the cells in the pin channels, where the macro pins take most of M4 and M5
set macro_top [expr {round(($macro_y + [[$lock getMaster] getHeight] / double($dbu) + $macro_halo) * $dbu)}]
foreach channel $channels {
  lassign $channel left right
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($macro_y * $dbu)}] \
    [expr {round($right * $dbu)}] $macro_top]
  $blockage setSoft
  $blockage setMaxDensity $channel_density
}

save_stage 3_macros

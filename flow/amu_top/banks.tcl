# Bank placement

source $::env(FLOW_DIR)/libraries.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
proc floorplan_value {key} {
  return [[odb::dbDoubleProperty_find [ord::get_db_block] floorplan_$key] getValue]
}
set margin [floorplan_value margin]
set east_column_x [floorplan_value east_column_x]
set row_pitch [floorplan_value row_pitch]
set south_block [floorplan_value south_block]
set bank_height [floorplan_value bank_height]

# Place the banks in two columns
# Even banks go west, mirrored so that their pin edge faces the spine.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "amu_bank" && [regexp {^u_bank(\d+)$} [$inst getName] -> index]} {
    lappend banks [list $index $inst]
  }
}
if {[llength $banks] != 8} {
  error "banks: found [llength $banks] instances of amu_bank, expected 8"
}
foreach entry [lsort -integer -index 0 $banks] {
  lassign $entry index inst
  set row [expr {$index / 2}]
  set y [expr {$margin + $south_block + $row * $row_pitch}]
  if {$index % 2 == 0} {
    set x $margin
    set orient MY
  } else {
    set x [expr {$margin + $east_column_x}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "banks: %s %s at (%.3f, %.3f)" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Block the channels
# Channels stay plain: rows this short beside a bank would get no taps.
set bank_width [floorplan_value bank_width]
set core [$block getCoreArea]
foreach column_x [list $margin [expr {$margin + $east_column_x}]] {
  for {set row 0} {$row < 3} {incr row} {
    set bottom [expr {$margin + $south_block + $row * $row_pitch + $bank_height}]
    set top [expr {$margin + $south_block + ($row + 1) * $row_pitch}]
    set blockage [odb::dbBlockage_create $block \
      [ord::microns_to_dbu $column_x] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu [expr {$column_x + $bank_width}]] [ord::microns_to_dbu $top]]
  }
}

# Cut rows under the banks
cut_rows -halo_width_x 0.54 -halo_width_y 0.54

# Keep only the spine's part of the rows in the channels
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spine_left [expr {[ord::microns_to_dbu [expr {$margin + $bank_width + 0.54}]]}]
set spine_left [expr {(($spine_left - [$core xMin] + $site_width - 1) / $site_width) * $site_width + [$core xMin]}]
set spine_right [ord::microns_to_dbu [expr {$margin + $east_column_x - 0.54}]]
set spine_sites [expr {($spine_right - $spine_left) / $site_width}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [ord::dbu_to_microns [$box yMin]]
  set in_channel 0
  for {set channel 0} {$channel < 3} {incr channel} {
    set bottom [expr {$margin + $south_block + $channel * $row_pitch + $bank_height}]
    set top [expr {$margin + $south_block + ($channel + 1) * $row_pitch}]
    if {$row_y >= $bottom && $row_y < $top} {
      set in_channel 1
    }
  }
  if {$in_channel && [$box xMin] < $spine_left} {
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $spine_left [$box yMin] $orient HORIZONTAL $spine_sites $site_width
  }
}

save_stage 2_banks

# Power grid

source $::env(FLOW_DIR)/libraries.tcl
load_stage 4_taps

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the bump map
set bumps {}
set file [open $::env(BUMPS)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(VDD|VSS)\s+([0-9.]+)\s+([0-9.]+)} $line -> net x y]} {
    lappend bumps [list $net $x $y]
  }
}
close $file
puts "grid: [llength $bumps] bumps"

# Build the core grid
# M8 and M9 carry only supply, so each holds pairs of straps at the widest spacing rule's pitch.
# At 5.28 um a 16 um pad covers at least two straps of its own net wherever it stands.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
lassign [dict get $vertical_straps M5] width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.5
lassign [dict get $vertical_straps M7] width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.04 -pitch 5.28 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.04 -pitch 5.28 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the banks' M6 supply pins from the M7 straps
define_pdn_grid -name bank -macro -cells {^amu_bank$} -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen

# Widen every via between an M7 strap and a bank's M6 supply pin to the whole crossing
# The bank's abstract lists each M6 supply pin as one piece per M5 strap, so that the drop analysis draws
# the bank's current along the strap, and the grid builder sizes each via to the piece under it. One whole
# strap lies under the pieces, so each crossing takes the full via array of a crossing inside one piece.
set block [ord::get_db_block]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "amu_bank"} {
    continue
  }
  set transform [$inst getTransform]
  foreach net_name {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        set key [list [$inst getName] $net_name [$rect yMin] [$rect yMax]]
        if {[dict exists $rows $key]} {
          lassign [dict get $rows $key] left right
          dict set rows $key [list [expr {min($left, [$rect xMin])}] [expr {max($right, [$rect xMax])}]]
        } else {
          dict set rows $key [list [$rect xMin] [$rect xMax]]
        }
      }
    }
  }
}

# Collect the M7 straps and the M6 to M7 vias of each net, with the full vias by size
set templates [dict create]
set crossings [dict create]
foreach net_name {VDD VSS} {
  set straps {}
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M6"} {
          lappend vias $box
          lassign [$box getViaXY] via_x via_y
          dict set templates [list [$box getDX] [$box getDY]] \
            [list $via [expr {$via_x - [$box xMin]}] [expr {$via_y - [$box yMin]}]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        lappend straps $box
      }
    }
  }
  foreach box $vias {
    set row ""
    dict for {key extent} $rows {
      lassign $key bank row_net bottom top
      lassign $extent left right
      if {$row_net eq $net_name && $bottom == [$box yMin] && $top == [$box yMax]
          && $left <= [$box xMin] && $right >= [$box xMax]} {
        set row $extent
        break
      }
    }
    if {$row eq ""} {
      continue
    }
    lassign $row row_left row_right
    foreach strap $straps {
      if {[$strap xMin] <= [$box xMin] && [$strap xMax] >= [$box xMax]
          && [$strap yMin] <= [$box yMin] && [$strap yMax] >= [$box yMax]} {
        set left [expr {max([$strap xMin], $row_left)}]
        set right [expr {min([$strap xMax], $row_right)}]
        dict lappend crossings [list $net_name $left $right [$box yMin] [$box yMax]] $box
        break
      }
    }
  }
}

# Replace the vias of each partial crossing by one via of the full size
set widened 0
set whole 0
set unmatched 0
dict for {crossing boxes} $crossings {
  lassign $crossing net_name left right bottom top
  set box [lindex $boxes 0]
  if {[llength $boxes] == 1 && [$box xMin] == $left && [$box xMax] == $right} {
    incr whole
    continue
  }
  set size [list [expr {$right - $left}] [expr {$top - $bottom}]]
  if {![dict exists $templates $size]} {
    incr unmatched
    continue
  }
  lassign [dict get $templates $size] via offset_x offset_y
  set swire [$box getSWire]
  foreach old $boxes {
    odb::dbSBox_destroy $old
  }
  odb::dbSBox_create $swire $via [expr {$left + $offset_x}] [expr {$bottom + $offset_y}] STRIPE
  incr widened
}
puts "grid: bank supply crossings: $whole whole, $widened widened to the full via, $unmatched left as built"
if {$unmatched > 0} {
  error "grid: $unmatched bank supply crossings have no via of their full size"
}

# Feed each bump's pad at points along every M9 strap of its net under it
# Points stand 2 um apart on the strap's centre line, and sign-off reads the same list.
set pad_size 16.0
set point_step 2.0
set block [ord::get_db_block]
set points [open $results/bump_points.txt w]
set missed 0
foreach bump $bumps {
  lassign $bump net x y
  set half [expr {$pad_size / 2.0}]
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set centre [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
      if {abs($centre - $x) > $half} {
        continue
      }
      set bottom [expr {max($y - $half, [ord::dbu_to_microns [$box yMin]])}]
      set top [expr {min($y + $half, [ord::dbu_to_microns [$box yMax]])}]
      if {$top <= $bottom} {
        continue
      }
      incr straps
      for {set point [expr {$bottom + $point_step / 2.0}]} {$point < $top} {set point [expr {$point + $point_step}]} {
        puts $points [format "%s M9 %.3f %.3f" $net $centre $point]
      }
    }
  }
  if {$straps < 2} {
    puts "grid: bump $net at ($x, $y) covers $straps M9 straps of its net, fewer than two"
    incr missed
  }
}
close $points
if {$missed > 0} {
  error "grid: $missed bumps cover too few straps"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 5_grid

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
set vdd_columns [lsort -real -unique [lmap bump $bumps {expr {[lindex $bump 0] eq "VDD" ? [lindex $bump 1] : [continue]}}]]
set vss_columns [lsort -real -unique [lmap bump $bumps {expr {[lindex $bump 0] eq "VSS" ? [lindex $bump 1] : [continue]}}]]
set bump_pitch [expr {[lindex $vss_columns 0] - [lindex $vdd_columns 0]}]
puts "grid: [llength $bumps] bumps, [llength $vdd_columns] VDD and [llength $vss_columns] VSS columns, pitch $bump_pitch um"

# Place M9 straps through the bump columns
# A pair pitch of 2/5 of the bump pitch puts a VDD strap on every VDD column
# and a VSS strap on every VSS column, with two more pairs between.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set m9_width 1.6
set m9_pitch [expr {$bump_pitch * 0.4}]
set m9_offset [expr {[lindex $vdd_columns 0] - $core_left - $m9_width / 2.0}]
while {$m9_offset >= $m9_pitch} {
  set m9_offset [expr {$m9_offset - $m9_pitch}]
}

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [expr {$m9_pitch / 2.0 - $m9_width}]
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

# Check that every bump lands on a strap of its net
set missed 0
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
foreach bump $bumps {
  lassign $bump net x y
  if {$x < $core_left || $x > $core_right || $y < [ord::dbu_to_microns [$core yMin]] || $y > $core_top} {
    puts "grid: bump $net at ($x, $y) lies outside the core, so the bump map no longer fits the die"
    incr missed
    continue
  }
  set found 0
  set point_x [ord::microns_to_dbu $x]
  set point_y [ord::microns_to_dbu $y]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box xMin] <= $point_x && $point_x <= [$box xMax] \
          && [$box yMin] <= $point_y && $point_y <= [$box yMax]} {
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    puts "grid: bump $net at ($x, $y) is on no M9 strap of its net"
    incr missed
  }
}
if {$missed > 0} {
  error "grid: $missed bumps miss their straps"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 5_grid

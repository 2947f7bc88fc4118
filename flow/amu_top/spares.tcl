# Spare cell groups

source $::env(FLOW_DIR)/libraries.tcl
source [file join $::env(FLOW_DIR) .. common strict_checks.tcl]
source [file join $::env(FLOW_DIR) .. common spares.tcl]
load_stage 7_global

# Groups along the spine, their reach and the margin left for the registers' later moves, in um
set spare_pitch 25.0
set spare_reach 30.0
set spare_reach_margin 1.0

set block [ord::get_db_block]
spare::check_flop_master
set clock_net [spare::clock_net]
spare::plan_layout
spare::index_sites

# Find the spine between the bank columns
set west_edge 0
set east_edge [ord::dbu_to_microns [[$block getDieArea] xMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set west_edge [expr {max($west_edge, [ord::dbu_to_microns [$box xMax]])}]
  } else {
    set east_edge [expr {min($east_edge, [ord::dbu_to_microns [$box xMin]])}]
  }
}
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
puts [format "spares: spine from %.3f to %.3f um" $west_edge $east_edge]

# Plan two columns a quarter of the spine's width in from its edges
set points {}
set quarter [expr {($east_edge - $west_edge) / 4}]
set count [expr {max(1, round(($core_top - $core_bottom) / $spare_pitch))}]
set pitch [expr {($core_top - $core_bottom) / $count}]
foreach x [list [expr {$west_edge + $quarter}] [expr {$east_edge - $quarter}]] {
  for {set row 0} {$row < $count} {incr row} {
    lappend points [list $x [expr {$core_bottom + ($row + 0.5) * $pitch}] column]
  }
}

# Plan two groups among the registers of a unit, at the centres of its west and east halves
proc halves {prefix reason} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $name] != 0 || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend found [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  if {[llength $found] < 2} {
    error "spares: [llength $found] registers start with $prefix"
  }
  set found [lsort -real -index 0 $found]
  set half [expr {[llength $found] / 2}]
  set points {}
  foreach part [list [lrange $found 0 [expr {$half - 1}]] [lrange $found $half end]] {
    set x 0.0
    set y 0.0
    foreach item $part {
      set x [expr {$x + [lindex $item 0] / [llength $part]}]
      set y [expr {$y + [lindex $item 1] / [llength $part]}]
    }
    lappend points [list $x $y $reason]
  }
  puts "spares: [llength $found] registers of $prefix"
  return $points
}
lappend points {*}[halves g_port ports] {*}[halves u_ahb_slave ahb]

# Place the planned groups, then add groups for the registers that they leave out of reach
set index 0
foreach point $points {
  lassign $point x y reason
  spare::place_group $index $x $y $reason $clock_net
  incr index
}
puts "spares: [llength $points] groups planned by columns, port registers and the AHB slave"
set registers [spare::targets registers]
spare::cover [list $registers [expr {$spare_reach - $spare_reach_margin}]] $spare_reach_margin $clock_net
set centres [lmap group $spare::groups {lrange $group 1 2}]
spare::check_reach "[llength $registers] registers" $registers $centres $spare_reach

# Hold the gates and connect the supplies
spare::hold_gates
global_connect
check_supplies

spare::write_plan $::results/spare_groups.txt
save_stage 7_spares

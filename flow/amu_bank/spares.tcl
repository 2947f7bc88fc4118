# Spare cell groups

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
load_stage 7_global_place

set block [ord::get_db_block]
spare::check_flop_master
set clock_net [spare::clock_net]
spare::plan_layout
spare::index_sites
set cluster_width [ord::dbu_to_microns $spare::width]

# Find the core and the macro row
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set macros {}
set macro_bottom $core_top
set macro_top 0.0
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend macros [list $inst [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  set macro_bottom [expr {min($macro_bottom, [ord::dbu_to_microns [$box yMin]])}]
  set macro_top [expr {max($macro_top, [ord::dbu_to_microns [$box yMax]])}]
}
set macros [lsort -real -index 1 $macros]
set macro_middle [expr {($macro_bottom + $macro_top) / 2}]

# Find the column of a macro's signal pins: its x and the middle of its output pins' span, in um
proc pin_column {inst} {
  set x_sum 0.0
  set count 0
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
    if {![$iterm isOutputSignal]} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$low eq "" || $y < $low} {
      set low $y
    }
    if {$high eq "" || $y > $high} {
      set high $y
    }
  }
  if {$low eq ""} {
    error "spares: [$inst getName] has no output pins"
  }
  return [list [ord::dbu_to_microns [expr {round($x_sum / $count)}]] [ord::dbu_to_microns [expr {round(($low + $high) / 2)}]]]
}

# Plan two rows of groups along the logic strip north of the macros
# The lower row stands a fifth of the strip above the macros, near enough to reach most of the channels'
# mouths. At a quarter one more group was needed for the reach.
set points {}
set strip_bottom [expr {$macro_top + $macro_halo}]
set columns [expr {max(1, round(($core_right - $core_left) / $spare_pitch))}]
set column_width [expr {($core_right - $core_left) / $columns}]
foreach share {0.2 0.7} {
  set y [expr {$strip_bottom + $share * ($core_top - $strip_bottom)}]
  for {set column 0} {$column < $columns} {incr column} {
    lappend points [list [expr {$core_left + ($column + 0.5) * $column_width}] $y row]
  }
}

# Plan groups in the gaps of the macro row, west to east
# A gap between two pin columns is a channel. A gap with one pin column gets a group beside the pins and,
# if wide enough, one in the bay left beside it. A wide gap without pins is a bay. The groups at pins stand
# beside the read data outputs, which have slack to spare. Beside the write data inputs they took the sites
# of the buffers that drive them, and the write data to data macro 4 routed 45 ps later than in release 1.3.
set bay_width [expr {2 * $cluster_width}]
set previous_right $core_left
set previous_pins_east 0
set previous_halo 0.0
foreach macro $macros {
  lassign $macro inst left right
  lassign [pin_column $inst] pin_x pin_y
  set pins_west [expr {$pin_x < ($left + $right) / 2}]
  set gap_left [expr {$previous_right + $previous_halo}]
  set gap_right [expr {$left - $macro_halo}]
  if {$previous_pins_east && $pins_west} {
    lappend points [list [expr {($gap_left + $gap_right) / 2}] $pin_y channel]
  } elseif {$previous_pins_east || $pins_west} {
    if {$pins_west} {
      lappend points [list [expr {$gap_right - $cluster_width / 2}] $pin_y pins]
      set rest_left $gap_left
      set rest_right [expr {$gap_right - $cluster_width}]
    } else {
      lappend points [list [expr {$gap_left + $cluster_width / 2}] $pin_y pins]
      set rest_left [expr {$gap_left + $cluster_width}]
      set rest_right $gap_right
    }
    if {$rest_right - $rest_left >= $bay_width} {
      lappend points [list [expr {($rest_left + $rest_right) / 2}] $macro_middle bay]
    }
  } elseif {$gap_right - $gap_left >= $bay_width} {
    lappend points [list [expr {($gap_left + $gap_right) / 2}] $macro_middle bay]
  }
  set previous_right $right
  set previous_pins_east [expr {!$pins_west}]
  set previous_halo $macro_halo
}

# Place the planned groups, then add groups for what they leave out of reach
set index 0
foreach point $points {
  lassign $point x y reason
  spare::place_group $index $x $y $reason $clock_net
  incr index
}
puts "spares: [llength $points] groups planned by rows, channels and bays"
set registers [spare::targets registers]
set pins [spare::targets pins]
spare::cover [list $registers [expr {$spare_reach - $spare_reach_margin}] $pins $spare_reach] $spare_reach_margin \
  $clock_net

# Report the reach of registers and macro pins apart
set centres [lmap group $spare::groups {lrange $group 1 2}]
spare::check_reach "[llength $registers] registers" $registers $centres $spare_reach
spare::check_reach "[llength $pins] macro pins" $pins $centres $spare_reach

# Hold the gates, connect the supplies and check what the stage must not break
spare::hold_gates
global_connect
check_supplies
check_constrained

spare::write_plan $work_dir/spare_groups.txt
save_stage 7_spares

# Spare cell groups

# Masters of one group, by instance suffix, all LVT
# NAND4 comes only in xp25 and xp75. The flops are the chains' scan flop at the drive most chain flops have.
set spare_masters {
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0  NOR2x1_ASAP7_75t_L
  nor2_1  NOR2x1_ASAP7_75t_L
  xor2_0  XOR2x1_ASAP7_75t_L
  xor2_1  XOR2x1_ASAP7_75t_L
  inv_0   INVx1_ASAP7_75t_L
  inv_1   INVx1_ASAP7_75t_L
  nand3   NAND3x1_ASAP7_75t_L
  nand4   NAND4xp75_ASAP7_75t_L
  nor3    NOR3x1_ASAP7_75t_L
  aoi21   AOI21x1_ASAP7_75t_L
  oai21   OAI21x1_ASAP7_75t_L
  buf     BUFx4_ASAP7_75t_L
  flop_0  SDFHx1_ASAP7_75t_L
  flop_1  SDFHx1_ASAP7_75t_L
  tiehi   TIEHIx1_ASAP7_75t_L
  tielo   TIELOx1_ASAP7_75t_L
}

# Rows of one group's cluster
set spare_cluster_rows 3

# Farthest that a group may move from its planned centre to find free sites, in um
set spare_search_radius 16.0

namespace eval spare {
  variable rows
  variable blocked
  variable layout
  variable width
  variable offsets
  variable groups {}
}

proc spare::block {} {
  return [ord::get_db_block]
}

proc spare::um {dbu} {
  return [expr {double($dbu) / [[spare::block] getDefUnits]}]
}

proc spare::dbu {um} {
  return [expr {round($um * [[spare::block] getDefUnits])}]
}

# Check that the list's flop is the master most chain flops use
proc spare::check_flop_master {} {
  set counts [dict create]
  foreach inst [[spare::block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ![string match spare_* [$inst getName]]} {
      dict incr counts $master
    }
  }
  if {[dict size $counts] == 0} {
    error "spares: no scan flops to take the master from"
  }
  set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set listed [dict get $::spare_masters flop_0]
  if {$listed ne $common} {
    error "spares: the list names $listed, but most chain flops are $common"
  }
  puts "spares: flops are $listed, as [dict get $counts $common] of the chain flops"
}

# Find the net of the port that the constraints' clock starts from
proc spare::clock_net {} {
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [[spare::block] findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] != 1} {
    error "spares: expected one clock port net, found [llength $nets]"
  }
  set net [lindex $nets 0]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    error "spares: clock net [$net getName] feeds nothing"
  }
  puts "spares: clock net [$net getName], $sinks loads before the spares"
  return $net
}

# Lay out one group's cells over the cluster rows, widest first into the shortest row
proc spare::plan_layout {} {
  variable layout
  variable width
  set db [ord::get_db]
  set cells {}
  foreach {cell master_name} $::spare_masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    lappend cells [list $cell [$master getWidth]]
  }
  set cells [lsort -integer -decreasing -index 1 [lsort -index 0 $cells]]
  set filled [lrepeat $::spare_cluster_rows 0]
  set layout {}
  foreach item $cells {
    lassign $item cell cell_width
    set row 0
    for {set index 1} {$index < $::spare_cluster_rows} {incr index} {
      if {[lindex $filled $index] < [lindex $filled $row]} {
        set row $index
      }
    }
    lappend layout [list $cell $row [lindex $filled $row] $cell_width]
    lset filled $row [expr {[lindex $filled $row] + $cell_width}]
  }
  set width [tcl::mathfunc::max {*}$filled]
}

# Add a box to the blocked spans of every row that it covers
proc spare::block_box {x_low y_low x_high y_high} {
  variable blocked
  variable row_origin_y
  variable row_height
  set first [expr {int(floor(double($y_low - $row_origin_y) / $row_height))}]
  set last [expr {int(ceil(double($y_high - $row_origin_y) / $row_height)) - 1}]
  for {set index [expr {max($first, 0)}]} {$index <= $last} {incr index} {
    set y [expr {$row_origin_y + $index * $row_height}]
    if {$y < $y_high && $y + $row_height > $y_low} {
      dict lappend blocked $y [list $x_low $x_high]
    }
  }
}

# Index the rows and what blocks them: fixed cells, macros, hard blockages and fences
proc spare::index_sites {} {
  variable rows
  variable blocked
  variable row_origin_y
  variable row_origin_x
  variable row_height
  variable site_width
  variable offsets
  set block [spare::block]
  set rows [dict create]
  set blocked [dict create]
  set row_origin_x ""
  set row_origin_y ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    if {$row_origin_y eq "" || [$box yMin] < $row_origin_y} {
      set row_origin_y [$box yMin]
    }
    if {$row_origin_x eq "" || [$box xMin] < $row_origin_x} {
      set row_origin_x [$box xMin]
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  if {[dict size $rows] == 0} {
    error "spares: the block has no rows"
  }
  set fixed 0
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    spare::block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr fixed
  }
  set hard 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    spare::block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr hard
  }
  set fences 0
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      spare::block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr fences
    }
  }
  puts "spares: [dict size $rows] row heights, $fixed fixed cells and macros, $hard hard blockages and $fences fences in the way"

  # Order the moves within the search radius by length
  set row_steps [expr {int([spare::dbu $::spare_search_radius] / $row_height)}]
  set site_steps [expr {int([spare::dbu $::spare_search_radius] / $site_width)}]
  set offsets {}
  for {set row_step -$row_steps} {$row_step <= $row_steps} {incr row_step} {
    set left [expr {[spare::dbu $::spare_search_radius] - abs($row_step) * $row_height}]
    set reach [expr {int($left / $site_width)}]
    for {set site_step -$reach} {$site_step <= $reach} {incr site_step} {
      lappend offsets [list $row_step $site_step [expr {abs($row_step) * $row_height + abs($site_step) * $site_width}]]
    }
  }
  set offsets [lsort -integer -index 2 $offsets]
}

# Return the orientation of each cluster row if the cluster fits at x y, or an empty list
proc spare::fits {x y} {
  variable rows
  variable blocked
  variable layout
  variable row_height
  variable site_width
  set orients {}
  foreach item $layout {
    lassign $item cell row offset cell_width
    set cell_y [expr {$y + $row * $row_height}]
    set cell_x [expr {$x + $offset}]
    if {![dict exists $rows $cell_y]} {
      return {}
    }
    set orient ""
    foreach segment [dict get $rows $cell_y] {
      lassign $segment low high segment_orient
      if {$cell_x >= $low && $cell_x + $cell_width <= $high && ($cell_x - $low) % $site_width == 0} {
        set orient $segment_orient
        break
      }
    }
    if {$orient eq ""} {
      return {}
    }
    if {[dict exists $blocked $cell_y]} {
      foreach span [dict get $blocked $cell_y] {
        lassign $span low high
        if {$cell_x < $high && $cell_x + $cell_width > $low} {
          return {}
        }
      }
    }
    dict set orients $row $orient
  }
  return $orients
}

# Make one group: its cells, its tie-low net and their connections
proc spare::create_group {index clock_net} {
  set block [spare::block]
  set db [ord::get_db]
  set group [format %02d $index]
  set low [odb::dbNet_create $block spare_${group}_low]
  if {$low eq "NULL"} {
    error "spares: net spare_${group}_low exists already"
  }
  set insts {}
  foreach {cell master_name} $::spare_masters {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$cell]
    if {$inst eq "NULL"} {
      error "spares: instance spare_${group}_$cell exists already"
    }
    lappend insts $inst
  }

  # Tie every input to the group's tie-low, and clock the flops from the port's net
  foreach inst $insts {
    regsub {^spare_[0-9]+_} [$inst getName] {} cell
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set type [$mterm getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        continue
      }
      set pin [$mterm getName]
      if {$cell eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $low
      } elseif {[string match flop_* $cell] && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
  return $insts
}

# Place a new group as near its planned centre as free sites allow, and fix it there
proc spare::place_group {index centre_x centre_y reason clock_net} {
  variable layout
  variable width
  variable offsets
  variable row_origin_x
  variable row_origin_y
  variable row_height
  variable site_width
  variable groups
  set insts [spare::create_group $index $clock_net]

  # Start from the sites and rows nearest the planned centre
  set height [expr {$::spare_cluster_rows * $row_height}]
  set x [expr {[spare::dbu $centre_x] - $width / 2}]
  set x [expr {$row_origin_x + round(double($x - $row_origin_x) / $site_width) * $site_width}]
  set y [expr {[spare::dbu $centre_y] - $height / 2}]
  set y [expr {$row_origin_y + round(double($y - $row_origin_y) / $row_height) * $row_height}]
  set found ""
  foreach offset $offsets {
    lassign $offset row_step site_step
    set try_x [expr {$x + $site_step * $site_width}]
    set try_y [expr {$y + $row_step * $row_height}]
    set orients [spare::fits $try_x $try_y]
    if {[llength $orients] > 0} {
      set found [list $try_x $try_y $orients]
      break
    }
  }
  if {$found eq ""} {
    error [format "spares: no free sites for group %02d within %.1f um of %.3f %.3f" $index \
      $::spare_search_radius $centre_x $centre_y]
  }
  lassign $found x y orients

  # Fix each cell on its site and keep the others off it
  set cells [dict create]
  foreach inst $insts {
    regsub {^spare_[0-9]+_} [$inst getName] {} cell
    dict set cells $cell $inst
  }
  foreach item $layout {
    lassign $item cell row offset cell_width
    set inst [dict get $cells $cell]
    $inst setOrient [dict get $orients $row]
    $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    spare::block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set placed_x [format %.3f [spare::um [expr {$x + $width / 2.0}]]]
  set placed_y [format %.3f [spare::um [expr {$y + $height / 2.0}]]]
  lappend groups [list $index $placed_x $placed_y $reason $centre_x $centre_y $insts]
  return [list $placed_x $placed_y]
}

# Registers or macro signal pins, as name x y in um
proc spare::targets {kind} {
  set targets {}
  foreach inst [[spare::block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {$kind eq "pins" && [$master isBlock]} {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "SIGNAL" && $type ne "CLOCK"} {
          continue
        }
        set box [$iterm getBBox]
        lappend targets [list "$name/[[$iterm getMTerm] getName]" \
          [spare::um [expr {([$box xMin] + [$box xMax]) / 2}]] [spare::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    } elseif {$kind eq "registers" && [regexp {^(SDF|DFF)} [$master getName]] && ![string match spare_* $name]} {
      set box [$inst getBBox]
      lappend targets [list $name [spare::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [spare::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  if {[llength $targets] == 0} {
    error "spares: no $kind to reach"
  }
  return $targets
}

# Give each target its nearest group centre and the Manhattan distance to it, in um
proc spare::nearest {targets centres} {
  if {[llength $centres] == 0} {
    error "spares: no group centres"
  }
  set result {}
  foreach target $targets {
    lassign $target name x y
    set best -1
    foreach centre $centres {
      lassign $centre centre_x centre_y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
      }
    }
    lappend result [list $name $x $y $best]
  }
  return $result
}

# Stop on a target farther than the reach from every centre
proc spare::check_reach {label targets centres reach} {
  set far {}
  set worst ""
  foreach item [spare::nearest $targets $centres] {
    if {$worst eq "" || [lindex $item 3] > [lindex $worst 3]} {
      set worst $item
    }
    if {[lindex $item 3] > $reach} {
      lappend far $item
    }
  }
  puts [format "spares: %s, worst %.3f um at %s (%.3f %.3f), reach %.1f um" $label [lindex $worst 3] \
    [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] $reach]
  if {[llength $far] > 0} {
    foreach item [lrange $far 0 9] {
      puts [format "spares: %s %.3f um from a group" [lindex $item 0] [lindex $item 3]]
    }
    error "spares: [llength $far] $label beyond [format %.1f $reach] um of every group centre"
  }
}

# Add groups until every target lies within its limit
# Sets pairs a list of targets with its limit. Each new group goes where it covers most of the targets left
# out, next to the one that it is planned for, counting only those within the limit less the slack, since
# the group moves to free sites.
proc spare::cover {sets slack clock_net} {
  variable groups
  set tried {}
  while 1 {
    set centres [lmap group $groups {lrange $group 1 2}]
    set out {}
    foreach {targets limit} $sets {
      foreach item [spare::nearest $targets $centres] {
        if {[lindex $item 3] > $limit} {
          lappend out [concat [lrange $item 0 2] $limit]
        }
      }
    }
    if {[llength $out] == 0} {
      return
    }
    set best ""
    set best_count -1
    foreach candidate $out {
      if {[lindex $candidate 0] in $tried} {
        continue
      }
      lassign $candidate name x y
      set count 0
      foreach other $out {
        if {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y) <= [lindex $other 3] - $slack} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    if {$best eq ""} {
      error "spares: [llength $out] targets stay out of reach, first [lindex $out 0 0]"
    }
    lassign $best name x y
    lappend tried $name
    set index [llength $groups]
    lassign [spare::place_group $index $x $y reach $clock_net] placed_x placed_y
    puts [format "spares: added group %02d at %.3f %.3f for %s and %d more targets left out" \
      $index $placed_x $placed_y $name [expr {$best_count - 1}]]
  }
}

# Keep repairs off the spare gates and their tie nets
# The flops stay free, since the tree builder stops on a cell that it may not touch.
proc spare::hold_gates {} {
  variable groups
  set held 0
  foreach group $groups {
    foreach inst [lindex $group 6] {
      if {![string match SDF* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        incr held
      }
    }
    set_dont_touch [get_nets [format spare_%02d_low [lindex $group 0]]]
  }
  puts "spares: $held gates and tie cells held from repair"
}

# Print the groups and write the plan that later checks read
proc spare::write_plan {file} {
  variable groups
  puts "spares: group  centre x  centre y  reason   planned x  planned y"
  foreach group $groups {
    lassign $group index x y reason planned_x planned_y
    puts [format "spares: %5s %9.3f %9.3f  %-8s %9.3f  %9.3f" [format %02d $index] $x $y $reason $planned_x $planned_y]
  }
  set channel [open $file w]
  puts $channel "# group index centre_x_um centre_y_um reason"
  puts $channel "# cell instance master x_um y_um orient, x y the lower left as DEF gives it"
  foreach group $groups {
    lassign $group index x y reason
    puts $channel [format "group %02d %s %s %s" $index $x $y $reason]
  }
  foreach group $groups {
    foreach inst [lindex $group 6] {
      lassign [$inst getLocation] x y
      set orient [dict get {R0 N MX FS MY FN R180 S} [$inst getOrient]]
      puts $channel [format "cell %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [spare::um $x] [spare::um $y] $orient]
    }
  }
  close $channel

  # Sum the spare area
  set area 0.0
  set count 0
  foreach group $groups {
    foreach inst [lindex $group 6] {
      set master [$inst getMaster]
      set area [expr {$area + [spare::um [$master getWidth]] * [spare::um [$master getHeight]]}]
      incr count
    }
  }
  puts [format "spares: %d groups, %d cells, %.2f um2, plan in %s" [llength $groups] $count $area $file]
}

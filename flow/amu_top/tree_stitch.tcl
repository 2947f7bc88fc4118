# Scan chains by clock leaf

set block [ord::get_db_block]
set chain_count 4
set bin_height 20.0

# Group the top's scan flops by the clock net on their clock pin, leaving the spare flops off the chains
set leaves [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}
puts "tree stitch: $spare_flops spare flops left out"

# Find each leaf's centre
set centres {}
set total 0
dict for {leaf members} $leaves {
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x / double([llength $members])}]
    set y [expr {$y + $inst_y / double([llength $members])}]
  }
  lappend centres [list $leaf $x $y [llength $members]]
  incr total [llength $members]
}
puts "tree stitch: $total scan flops on [dict size $leaves] clock leaves"

# Locate where each chain leaves bank 7 and where it leaves the top
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set bank_points {}
set tail_points {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend bank_points [box_centre [[[$block findInst u_bank7] findITerm "scan_out\[$index\]"] getBBox]]
  lappend tail_points [box_centre [[$block findBTerm "scan_out\[$index\]"] getBBox]]
}

# Order the flops of a leaf by nearest neighbour from a point
proc nearest_order {members x y} {
  set rest $members
  set order {}
  while {[llength $rest] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $rest {
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $rest $best]
    set rest [lreplace $rest $best $best]
    lappend order $inst
    lassign [$inst getLocation] x y
  }
  return $order
}

# Split the leaves into one column of about equal flop count for each chain, west to east.
# The top's segment follows bank 7, so each chain runs from bank 7's pin at the north down its
# column, in bands that alternate direction, and ends on the flop nearest its scan_out pin at the
# south edge. In the functional mode that flop's path to the pin has the port's output budget.
set columns {}
set column {}
set count 0
foreach centre [lsort -real -index 1 $centres] {
  lappend column $centre
  incr count [lindex $centre 3]
  if {[llength $columns] < $chain_count - 1 && $count >= ([llength $columns] + 1) * $total / $chain_count} {
    lappend columns $column
    set column {}
  }
}
lappend columns $column
if {[llength $columns] != $chain_count} {
  error "tree stitch: [llength $columns] columns for $chain_count chains"
}
set chains {}
set index 0
foreach column $columns {
  set keyed {}
  foreach centre $column {
    set band [expr {int([ord::dbu_to_microns [expr {round([lindex $centre 2])}]] / $bin_height)}]
    set key [expr {$band % 2 == 0 ? [lindex $centre 1] : -[lindex $centre 1]}]
    lappend keyed [list $centre $band $key]
  }
  set keyed [lsort -integer -decreasing -index 1 [lsort -real -index 2 $keyed]]
  lassign [lindex $bank_points $index] last_x last_y
  set order {}
  foreach item $keyed {
    set leaf_order [nearest_order [dict get $leaves [lindex $item 0 0]] $last_x $last_y]
    lappend order {*}$leaf_order
    lassign [[lindex $leaf_order end] getLocation] last_x last_y
  }
  lappend chains $order
  incr index
}

# End each chain on the flop nearest its scan_out pin
set tail_flops {}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [lindex $tail_points $index] tail_x tail_y
  set best ""
  set best_distance -1
  foreach order $chains {
    foreach inst $order {
      if {$inst in $tail_flops} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $tail_x) + abs($y - $tail_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  lappend tail_flops $best
  set chains [lmap order $chains {lsearch -all -inline -not -exact $order $best}]
  lset chains $index [concat [lindex $chains $index] [list $best]]
  puts [format "tree stitch: chain %d ends %.1f um from scan_out" $index [ord::dbu_to_microns [expr {round($best_distance)}]]]
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_QN_scan"]
    $iterm connect $net
  }
  return $net
}

# Find the net that feeds a chain, past the port buffer
proc chain_head {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Find the input of the port buffer that drives a chain's scan_out pin
proc chain_tail {index} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
  }
  error "tree stitch: scan_out\[$index\] has no port buffer"
}

# Take every top flop, bank 0's scan inputs and the scan_out buffers off the old chains
set banks {}
for {set index 0} {$index < 8} {incr index} {
  lappend banks [$block findInst u_bank$index]
}
set heads {}
set tails {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend heads [chain_head $index]
  lappend tails [chain_tail $index]
}
set freed {}
dict for {leaf members} $leaves {
  foreach inst $members {
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      lappend freed $net
    }
  }
}
for {set index 0} {$index < $chain_count} {incr index} {
  foreach iterm [list [[lindex $banks 0] findITerm "scan_in\[$index\]"] [lindex $tails $index]] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      lappend freed $net
    }
  }
}

# Wire each chain from its scan_in pin into bank 0, out of bank 7 through the top's flops to its
# scan_out buffer, and record the whole chain
set order_file [open $::env(RESULTS_DIR)/scan_chains_tree.txt w]
set crossings 0
for {set index 0} {$index < $chain_count} {incr index} {
  puts $order_file "chain $index"
  puts $order_file "  scan_in\[$index\]"
  [[lindex $banks 0] findITerm "scan_in\[$index\]"] connect [lindex $heads $index]
  foreach bank $banks {
    puts $order_file "  [$bank getName]"
  }
  set net [[[lindex $banks 7] findITerm "scan_out\[$index\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "u_bank7_scan_out_$index"]
    [[lindex $banks 7] findITerm "scan_out\[$index\]"] connect $net
  }
  set previous_leaf ""
  foreach inst [lindex $chains $index] {
    [$inst findITerm SI] connect $net
    set net [scan_output_net $inst]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings
    }
    set previous_leaf $leaf
    puts $order_file "  [string map {\\ {}} [$inst getName]]"
  }
  [lindex $tails $index] connect $net
  puts $order_file "  scan_out\[$index\]"
  puts "tree stitch: chain $index has [llength $banks] bank segments and [llength [lindex $chains $index]] top flops"
}
close $order_file
puts "tree stitch: $crossings links cross between leaves"

# Remove scan-only nets and buffers that lost every load
foreach net [lsort -unique $freed] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [[lindex $iterms 0] getInst]
  if {[string match "*_scan" [$net getName]]} {
    [lindex $iterms 0] disconnect
    odb::dbNet_destroy $net
  } elseif {[string match BUF* [[$driver getMaster] getName]]} {
    puts "tree stitch: removing unloaded buffer [$driver getName]"
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
      odb::dbNet_destroy $input
    }
  }
}

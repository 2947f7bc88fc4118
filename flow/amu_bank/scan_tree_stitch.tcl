# Scan chains by clock leaf

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Group the scan flops by the clock net on their clock pin, leaving the spare flops off the chains
set leaves [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}
puts "scan tree stitch: $spare_flops spare flops left out"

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
puts "scan tree stitch: $total scan flops on [dict size $leaves] clock leaves"

# Cut the leaves into horizontal bands of about equal flop count, one chain each.
# As in the first stitch, each chain runs east along the lower half of its band and back west along
# the upper half, so that it starts and ends near the pin edge. A band ends only between leaves.
set centres [lsort -real -index 2 $centres]
set bands {}
set band {}
set count 0
set chain 0
foreach centre $centres {
  lappend band $centre
  incr count [lindex $centre 3]
  if {$chain < $scan_chains - 1 && $count >= ($chain + 1) * $total / $scan_chains} {
    lappend bands $band
    set band {}
    incr chain
  }
}
lappend bands $band
if {[llength $bands] != $scan_chains} {
  error "scan tree stitch: [llength $bands] bands for $scan_chains chains"
}

# Find the net that feeds a chain, past the port buffer if there is one
proc chain_head {index} {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Find the input that takes a chain's end, before the port buffer if there is one
proc chain_tail {index} {
  global block
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
  }
  $bterm disconnect
  return $bterm
}

# Locate a chain's ends: the port buffer that drives its head net, and its tail pin
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc head_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [box_centre [[$iterm getInst] getBBox]]
    }
  }
  return [box_centre [[lindex [$net getBTerms] 0] getBBox]]
}

proc tail_point {terminal} {
  return [box_centre [$terminal getBBox]]
}

set heads {}
set tails {}
set head_points {}
set tail_points {}

# Find where each chain enters and leaves the bank
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend heads [chain_head $index]
  lappend tails [chain_tail $index]
  lappend head_points [head_point [lindex $heads end]]
  lappend tail_points [tail_point [lindex $tails end]]
}

# Order the flops of each chain: leaves along the band, flops of a leaf by nearest neighbour.
# The chain starts in the leaf nearest its scan_in pin and ends in the leaf nearest its scan_out pin,
# and the last leaf is ordered back from the pin, so that the last flop stands beside scan_out.
# In the functional mode the path from that flop to scan_out keeps only what its output budget leaves.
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

proc nearest_leaf {band point} {
  lassign $point x y
  set best 0
  set best_distance -1
  set index 0
  foreach centre $band {
    set distance [expr {abs([lindex $centre 1] - $x) + abs([lindex $centre 2] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

set chains {}
set index 0
foreach band $bands {
  set half [expr {[llength $band] / 2}]
  set outward [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -real -decreasing -index 1 [lrange $band $half end]]
  set route [concat $outward $inward]
  set first [nearest_leaf $route [lindex $head_points $index]]
  set route [concat [lrange $route $first $first] [lreplace $route $first $first]]
  if {[llength $route] > 1} {
    set last [nearest_leaf [lrange $route 1 end] [lindex $tail_points $index]]
    incr last
    set route [concat [lreplace $route $last $last] [lrange $route $last $last]]
  }
  lassign [lindex $head_points $index] last_x last_y
  set order {}
  set position 0
  foreach centre $route {
    set members [dict get $leaves [lindex $centre 0]]
    if {$position == [llength $route] - 1 && [llength $route] > 1} {
      lassign [lindex $tail_points $index] tail_x tail_y
      set leaf_order [lreverse [nearest_order $members $tail_x $tail_y]]
    } else {
      set leaf_order [nearest_order $members $last_x $last_y]
    }
    lappend order {*}$leaf_order
    lassign [[lindex $leaf_order end] getLocation] last_x last_y
    incr position
  }
  lappend chains $order
  incr index
}

# End each chain on the flop nearest its scan_out pin, from whichever band it stands in
set tail_flops {}
for {set index 0} {$index < $scan_chains} {incr index} {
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
  puts [format "scan tree stitch: chain %d ends %.1f um from scan_out" $index [expr {$best_distance / double($dbu)}]]
}

proc scan_output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# Take every flop off its old chain
set freed {}
dict for {leaf members} $leaves {
  foreach inst $members {
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    $iterm disconnect
    if {[string match scan_* [$net getName]]} {
      lappend freed $net
    }
  }
}
foreach tail $tails {
  set net [$tail getNet]
  if {$net ne "NULL"} {
    $tail disconnect
    if {[string match scan_* [$net getName]]} {
      lappend freed $net
    }
  }
}

# Wire each chain from its head through its flops to its tail
set order_file [open $work_dir/scan_chains_tree.txt w]
puts $order_file "# chain position instance"
set crossings 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [lindex $heads $index]
  puts $order_file "$index 0 scan_in\[$index\]"
  set position 1
  set previous_leaf ""
  foreach inst [lindex $chains $index] {
    [$inst findITerm SI] connect $net
    set net [scan_output_net $inst]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings
    }
    set previous_leaf $leaf
    puts $order_file "$index $position [$inst getName]"
    incr position
  }
  [lindex $tails $index] connect $net
  puts $order_file "$index $position scan_out\[$index\]"
  puts [format "scan tree stitch: chain %d, %d flops" $index [llength [lindex $chains $index]]]
}
close $order_file
puts "scan tree stitch: $crossings links cross between leaves, [dict size $leaves] leaves"

# Remove scan-only nets that lost every load
foreach net [lsort -unique $freed] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set iterm [lindex [$net getITerms] 0]
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
}

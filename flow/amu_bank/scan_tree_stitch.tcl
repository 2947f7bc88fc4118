# Scan chains by clock leaf

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Group the scan flops by the clock net on their clock pin
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
}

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

# Order the flops of each chain: leaves along the band, flops of a leaf by nearest neighbour
set chains {}
foreach band $bands {
  set half [expr {[llength $band] / 2}]
  set outward [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -real -decreasing -index 1 [lrange $band $half end]]
  set order {}
  set last_x 0.0
  set last_y [lindex $band 0 2]
  foreach centre [concat $outward $inward] {
    set rest [dict get $leaves [lindex $centre 0]]
    while {[llength $rest] > 0} {
      set best 0
      set best_distance -1
      set index 0
      foreach inst $rest {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $rest $best]
      set rest [lreplace $rest $best $best]
      lappend order $inst
      lassign [$inst getLocation] last_x last_y
    }
  }
  lappend chains $order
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

# Take every flop off its old chain
set heads {}
set tails {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend heads [chain_head $index]
  lappend tails [chain_tail $index]
}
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

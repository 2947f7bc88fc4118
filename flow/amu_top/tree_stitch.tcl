# Scan chains by clock leaf

set block [ord::get_db_block]
set chain_count 4
set bin_height 20.0

# Group the top's scan flops by the clock net on their clock pin
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
}

# Order the leaves along a serpentine path over the spine, by the centre of their flops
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
  set bin [expr {int([ord::dbu_to_microns [expr {round($y)}]] / $bin_height)}]
  set key [expr {$bin % 2 == 0 ? $x : -$x}]
  lappend centres [list $leaf $bin $key [llength $members]]
  incr total [llength $members]
}
set centres [lsort -integer -index 1 [lsort -real -index 2 $centres]]
puts "tree stitch: $total scan flops on [dict size $leaves] clock leaves"

# Cut the path into chains of about equal length, only between leaves.
# Within a leaf the flops follow each other by nearest neighbour.
set chains {}
set order {}
set stitched 0
set last_x 0
set last_y 0
foreach centre $centres {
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
    incr stitched
    lassign [$inst getLocation] last_x last_y
  }
  if {[llength $chains] < $chain_count - 1 && $stitched >= ([llength $chains] + 1) * $total / $chain_count} {
    lappend chains $order
    set order {}
  }
}
lappend chains $order
if {[llength $chains] != $chain_count} {
  error "tree stitch: [llength $chains] chains for $chain_count"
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

# Take every top flop and bank 0's scan inputs off the old chains
set banks {}
for {set index 0} {$index < 8} {incr index} {
  lappend banks [$block findInst u_bank$index]
}
set heads {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend heads [chain_head $index]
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
  set iterm [[lindex $banks 0] findITerm "scan_in\[$index\]"]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
    lappend freed $net
  }
}

# Wire each chain through the top's flops into bank 0, and record the whole chain
set order_file [open $::env(RESULTS_DIR)/scan_chains_tree.txt w]
set crossings 0
for {set index 0} {$index < $chain_count} {incr index} {
  set net [lindex $heads $index]
  puts $order_file "chain $index"
  puts $order_file "  scan_in\[$index\]"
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
  [[lindex $banks 0] findITerm "scan_in\[$index\]"] connect $net
  foreach bank $banks {
    puts $order_file "  [$bank getName]"
  }
  puts $order_file "  scan_out\[$index\]"
  puts "tree stitch: chain $index has [llength [lindex $chains $index]] top flops and [llength $banks] bank segments"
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

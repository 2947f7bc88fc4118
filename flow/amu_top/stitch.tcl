# Scan stitching

set block [ord::get_db_block]
set chain_count 4
set bin_height 5.4

# Order the scan flops along a serpentine path over the die
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set bin [expr {int([ord::dbu_to_microns $y] / $bin_height)}]
  set key [expr {$bin % 2 == 0 ? $x : -$x}]
  lappend flops [list $bin $key $inst]
}
set flops [lsort -integer -index 0 [lsort -real -index 1 $flops]]
set flop_count [llength $flops]
puts "stitch: $flop_count scan flops in $chain_count chains, $spare_flops spare flops left out"

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc move_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Collect the banks in chain order
set banks {}
for {set index 0} {$index < 8} {incr index} {
  lappend banks [$block findInst u_bank$index]
}

# Stitch each chain
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set net [port_net "scan_in\[$chain\]"]
  puts $order_file "chain $chain"
  puts $order_file "  scan_in\[$chain\]"

  # Drop whatever the port fed before
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }

  foreach entry [lrange $flops $first $last] {
    set inst [lindex $entry 2]
    move_input [$inst findITerm SI] $net
    set net [output_net $inst QN]
    puts $order_file "  [string map {\\ {}} [$inst getName]]"
  }
  foreach bank $banks {
    move_input [$bank findITerm "scan_in\[$chain\]"] $net
    set net [output_net $bank "scan_out\[$chain\]"]
    puts $order_file "  [$bank getName]"
  }

  # Hand the chain end to the port, and remove a tie cell that drove it
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL" && $old_net ne $net} {
    $bterm disconnect
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[string match "TIE*" [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
  puts $order_file "  scan_out\[$chain\]"
  puts "stitch: chain $chain has [expr {$last - $first + 1}] top flops and [llength $banks] bank segments"
}
close $order_file

# Remove buffers that the restitching cut off
# Placement may have buffered a scan port's old load before the chains were stitched, and such a
# buffer is left with no driver or no load once the port and the bank pin are moved.
set removed 1
set total_removed 0
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "BUF*" [$master getName]] && ![string match "INV*" [$master getName]]} {
      continue
    }
    set driven 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driven 1
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          set driven 1
        }
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loaded [expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}]
      }
    }
    if {!$driven || !$loaded} {
      puts "stitch: removing cut-off buffer [$inst getName]"
      odb::dbInst_destroy $inst
      incr removed
      incr total_removed
    }
  }
}
puts "stitch: removed $total_removed cut-off buffers"
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

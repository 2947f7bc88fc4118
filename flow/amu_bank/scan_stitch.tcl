# Scan chain stitching

set block [ord::get_db_block]

# Leave the spare flops off the chains
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
puts "scan stitch: $spare_flops spare flops left out"
set total [llength $flops]
if {$total < $scan_chains} {
  error "scan stitch: only $total scan flops"
}

# Cut the flops into horizontal bands of equal count, one chain each.
# Each chain runs east along the lower half of its band and back west along the upper half,
# so it starts and ends near the pin edge.
set flops [lsort -integer -index 2 $flops]
set chains {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set first [expr {$i * $total / $scan_chains}]
  set last [expr {($i + 1) * $total / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  lappend chains [concat $outward $inward]
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove the buffers, inverters and ties that drove a placeholder scan_out and now drive nothing
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Wire scan_in through the chain to scan_out, from QN to SI
set order [open $work_dir/scan_chains.txt w]
puts $order "# chain position instance"
for {set i 0} {$i < $scan_chains} {incr i} {
  set input [$block findBTerm "scan_in\[$i\]"]
  set output [$block findBTerm "scan_out\[$i\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan stitch: no scan_in\[$i\] or scan_out\[$i\]"
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$i\]"]
    $input connect $net
  }
  puts $order "$i 0 [$input getName]"
  set position 1
  foreach entry [lindex $chains $i] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    puts $order "$i $position [$inst getName]"
    incr position
  }

  # Free scan_out from its placeholder driver
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    remove_unloaded $old
  }
  $output connect $net
  puts $order "$i $position [$output getName]"
  puts [format "scan stitch: chain %d, %d flops" $i [llength [lindex $chains $i]]]
}
close $order

# Setup and hold ECO on the routed top

set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
load_stage 13_route 1
read_spef $results/13_route.spef
report_corners extracted

set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# Swap the cells of every functional path under the margin at SS to SLVT
# Flavours share their footprint and pins, so a routed layout needs no new placement or wires.
proc swap_failing_to_slvt {margin} {
  set was $::functional
  functional_mode 1
  set scope [expr {[llength $::corners] > 1 ? [list -corner slow] : {}}]
  set paths [find_timing_paths -path_delay max {*}$scope -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  set swapped 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -quiet -of_objects $pin]
      if {![llength $inst]} {
        continue
      }
      set master [get_property $inst ref_name]
      if {[string match ICG* $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        continue
      }
      if {![llength [get_lib_cells -quiet */${stem}SL]]} {
        continue
      }
      replace_cell $inst ${stem}SL
      incr swapped
    }
  }
  functional_mode $was
  puts "slvt swap: [llength $paths] endpoints under $margin ps, $swapped cells swapped"
  return $swapped
}

# Swap the last setup misses to SLVT on the extracted wires, before any hold repair
# The flow times the request inputs from the flat mean, so a path kept here meets flat timing too. Flat
# timing still read up to 10 ps less than the flow's extraction on two request paths (run 25h).
set setup_eco_margin 15
if {[swap_failing_to_slvt $setup_eco_margin] > 0} {
  report_corners swapped
}

# Repair only where hold misses the margin of its group
# The global-route estimate can put the spine's clock at the bank pins late at FF, so the paths from the
# banks into the top may carry less hold than the repair before routing saw. The repair is not asked to
# pad endpoints that meet the margin. Scan links are read on extracted wires here, so a few ps serve them.
set functional_eco_margin 15
set scan_eco_margin 5
set scan_checks [get_lib_cells */SDFH*]
set_disable_timing -from CLK -to SI $scan_checks
set worst_functional [worst_slack -min]
unset_disable_timing -from CLK -to SI $scan_checks
set worst_hold [worst_slack -min]
puts [format "hold-eco: worst hold %.1f ps on functional paths, %.1f ps on all" $worst_functional $worst_hold]
if {$worst_functional >= $functional_eco_margin && $worst_hold >= $scan_eco_margin} {
  puts "hold-eco: every group meets its margin ($functional_eco_margin ps functional, $scan_eco_margin ps scan), nothing to repair"
  save_stage 13_eco
  exit
}

# Hold every placed cell where it stands, so that only the new buffers are legalized
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set old_names [dict create]
foreach inst [$block getInsts] {
  dict set old_names [$inst getName] 1
}

# Repair hold at both corners against the extracted wires
global_route -start_incremental
set hold_cells {HB*xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_functional_then_scan_hold 5 $functional_eco_margin $scan_eco_margin
set_dont_use $hold_cells
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net that a new buffer joins, and route them again
set new_cells 0
set changed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $old_names [$inst getName]]} {
    continue
  }
  incr new_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold-eco: $new_cells hold buffers, [dict size $changed] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {[file size $reports/eco_route_drc.rpt] > 0} {
  error "hold-eco: violations left, see $reports/eco_route_drc.rpt"
}
check_placement -verbose

save_stage 13_eco

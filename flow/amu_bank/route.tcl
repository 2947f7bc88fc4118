# Bank detailed route

source [file join [file dirname [info script]] settings.tcl]
load_corners 12_global_route

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Block the M5 tracks that cross the SRAM pins, for the route alone.
# The pins are 24 nm squares at the macro edge, 24 nm from the supply stripes. A via dropped onto one
# from an M5 track that crosses it breaks spacing to the stripes, which the router cannot mend.
# Without those tracks every pin is reached on M4 from the channel.
set layer [$tech findLayer $pin_via_layer]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set half_width [expr {[$layer getWidth] / 2}]
set blocked {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set pin_box ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    break
  }
  set low [expr {[$pin_box xMin] - $half_width}]
  set high [expr {[$pin_box xMax] + $half_width}]
  set first [expr {int(ceil(double($low - $track_origin) / $track_step))}]
  for {set track $first} {$track_origin + $track * $track_step <= $high} {incr track} {
    set x [expr {$track_origin + $track * $track_step}]
    lappend blocked [odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$box yMin] \
      [expr {$x + $half_width}] [$box yMax]]
    puts [format "route: %s track at %.3f um blocked along %s" $pin_via_layer [ord::dbu_to_microns $x] [$inst getName]]
  }
}

# Route the guides of the global route
file mkdir $report_dir
detailed_route -output_drc $report_dir/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Free the blocked tracks again, since the routes keep clear of them
foreach obstruction $blocked {
  odb::dbObstruction_destroy $obstruction
}

save_stage 13_route

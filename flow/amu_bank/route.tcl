# Bank detailed route

source [file join [file dirname [info script]] settings.tcl]
load_corners 12_global_route

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route the guides of the global route
file mkdir $report_dir
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Find the M5 tracks
set block [ord::get_db_block]
set via_layer [[[ord::get_db] getTech] findLayer $pin_via_layer]
lassign [[$block findTrackGrid $via_layer] getGridPatternX 0] track_origin track_count track_step
set half_width [expr {[$via_layer getWidth] / 2}]

# Hold the M5 track on the macro side of each register-file pin that a violation touches.
# The pins lie midway between two M5 tracks, and a via on the inner track reaches the pin with an M4
# patch that lies on the macro's supply stripe. The held track leaves the router the track outside.
proc hold_inner_tracks {text} {
  global block dbu track_origin track_step half_width via_layer
  set holds {}
  set pattern {inst:(\S+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
  foreach {- name x_low y_low x_high y_high} [regexp -all -inline $pattern $text] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pin_width 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set pin_width [expr {[[$iterm getBBox] xMax] - [[$iterm getBBox] xMin]}]
        break
      }
    }
    if {[$inst getOrient] eq "MY"} {
      set pin_inner [expr {[$box xMax] - $pin_width}]
      set track [expr {int(ceil(double($pin_inner - $track_origin) / $track_step)) - 1}]
    } else {
      set pin_inner [expr {[$box xMin] + $pin_width}]
      set track [expr {int(floor(double($pin_inner - $track_origin) / $track_step)) + 1}]
    }
    set track_x [expr {$track_origin + $track * $track_step}]
    set low [expr {round(($y_low - 0.1) * $dbu)}]
    set high [expr {round(($y_high + 0.1) * $dbu)}]
    lappend holds [odb::dbObstruction_create $block $via_layer [expr {$track_x - $half_width}] $low \
      [expr {$track_x + $half_width}] $high]
    puts [format "route: %s track at %.3f um held beside %s at y = %.3f um" [$via_layer getName] \
      [expr {$track_x / double($dbu)}] [$inst getName] $y_low]
  }
  return $holds
}

# Route again the nets of any violation that the router left
# A register-file pin reached on M4 can leave its wire on the macro's supply stripe, which the router's
# own rounds do not move. Those nets are routed afresh with the inner tracks held.
set dbu [$block getDefUnits]
set holds {}
for {set round 0} {$round < 3} {incr round} {
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  lappend holds {*}[hold_inner_tracks $text]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
  set nets {}
  foreach entry $names {
    set net [$block findNet [string range $entry 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    break
  }
  puts "route: routing [llength $nets] nets of the left violations again"
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
}

# Free the held tracks
foreach hold $holds {
  odb::dbObstruction_destroy $hold
}

save_stage 13_route

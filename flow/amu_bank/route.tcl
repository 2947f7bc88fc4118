# Bank detailed route

source [file join [file dirname [info script]] settings.tcl]
load_corners 12_global_route

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route the guides of the global route
file mkdir $report_dir
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Route again the nets of any violation that the router left
# A register-file pin reached on M4 can leave its wire on the macro's supply stripe, which the router's
# own rounds do not move. Taking the wires off those nets and routing them afresh clears it.
set block [ord::get_db_block]
for {set round 0} {$round < 3} {incr round} {
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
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

save_stage 13_route

# Hold slack of every endpoint at FF, on estimates or on extracted parasitics

set platform $::env(PLATFORM_DIR)
set design $::env(HOLD_DESIGN)
set output $::env(HOLD_SLACKS)
set parasitics $::env(HOLD_PARASITICS)

# Read the technology, the cells and the level's layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_FF_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)

# Read the flow's constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Price the wires as the repair stage did, or read the extracted parasitics
puts "hold-slacks: $design on $parasitics"
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_wire_rc -clock -layer M5
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}

# Write each endpoint's hold slack in ns
set channel [open $output w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 200] {
  puts $channel [format "%s %.4f" [get_full_name [get_property $path endpoint]] [expr {[get_property $path slack] / 1000.0}]]
  incr count
}
close $channel
puts [format "hold-slacks: %d endpoints under 200 ps, least %.1f ps, in %s" $count [worst_slack -min] $output]

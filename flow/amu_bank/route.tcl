# Bank detailed route

source [file join [file dirname [info script]] settings.tcl]
load_corners 12_global_route

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route the guides of the global route
file mkdir $report_dir
detailed_route -output_drc $report_dir/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

save_stage 13_route

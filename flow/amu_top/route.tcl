# Top detailed route

set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
load_stage 12_global_route 1

set_routing_layers -signal M2-M7 -clock M6-M7

# Route the guides of the global route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Stop on any violation that the router left, since the report stays empty only on a clean route
if {[file size $reports/route_drc.rpt] > 0} {
  error "route: violations left, see $reports/route_drc.rpt"
}

save_stage 13_route

# Extraction of the routed top

set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
load_stage 13_route 1

# Extract in a session of its own, since extraction drops the router's patches from the database
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/13_route.spef
read_spef $results/13_route.spef
report_corners extracted
puts "route-extract: parasitics in $results/13_route.spef"

# Repair and detailed placement

source $::env(FLOW_DIR)/libraries.tcl
load_stage 7_spares

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Repair slew, load and fanout
# The scan enable gets its buffer tree here.
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 8_place

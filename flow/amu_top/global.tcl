# Global placement

source $::env(FLOW_DIR)/libraries.tcl
load_stage 6_scan

set_routing_layers -signal M2-M7 -clock M4-M7

# Place the top's cells
# No region guides the port or AHB logic: only registers keep their module's
# name in the flat netlist, and a region keeps every other cell out, so the
# unnamed logic ended up outside it.
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# Stitch the chains by location
source $::env(FLOW_DIR)/stitch.tcl

save_stage 7_global

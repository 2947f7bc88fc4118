# Repair and detailed placement

source [file join [file dirname [info script]] settings.tcl]
load_stage 7_spares

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Repair slew, load and fanout, which also builds the scan_en tree
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 8_detail_place
write_def $work_dir/placed.def

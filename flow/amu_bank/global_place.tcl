# Global placement and scan stitching

source [file join [file dirname [info script]] settings.tcl]
load_stage 6_grid

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Place once to learn where the flops sit
global_placement -density $place_density

# Stitch the chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Place again with the chains and the flow constraints
global_placement -density $place_density -timing_driven -incremental

# Drop the channel blockages once the cells are spread, because DEF cannot hold a soft blockage with a density
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Stop on what the floorplan and constraints must never leave
check_macros
check_supplies
check_constrained

save_stage 7_global_place

# Bank fill and final views

source [file join [file dirname [info script]] settings.tcl]
load_corners 13_route

# Fill the rows and connect the supplies of every new cell
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 14_finish

# Write the final database, DEF and netlist before extraction, which drops the router's patches
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $filler_cells $final_dir/$design.v
write_sdc $final_dir/$design.sdc

# Extract one set of parasitics, since ASAP7 has one set of rules for every corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/$design.spef
puts "finish: final views in $final_dir"

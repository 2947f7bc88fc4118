# Top fill and final views

set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
load_stage 13_eco 1

# Fill the rows and connect the supplies of every new cell
# Plain fill only, since decap cells added after routing can break spacing to the wires.
# Every flavour is given, because the fill beside a cell must match its implant.
set filler_cells {}
foreach flavor {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 14_finish

# Write the final database, DEF and netlist before extraction, which drops the router's patches
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
write_db $final_dir/amu_top.odb
write_def $final_dir/amu_top.def
write_verilog -remove_cells $filler_cells $final_dir/amu_top.v
write_sdc $final_dir/amu_top.sdc

# Extract one set of parasitics, since ASAP7 has one set of rules for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/amu_top.spef

# Time the extracted layout at both corners
read_spef $final_dir/amu_top.spef
report_clock_arrivals $reports/clock_tree_final.rpt
report_corners final
puts "finish: final views in $final_dir"

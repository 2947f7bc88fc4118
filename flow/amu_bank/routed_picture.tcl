# Routed bank picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set final_dir $::env(BANK_FINAL)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $final_dir/amu_bank.def

# Show cells, macros and the routed clock tree.
# The signal wires are left out, since they cover every cell at this size.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::fit

# Mark the spare cells in green
puts "routed picture: [select -type Inst -name spare_* -highlight 0] spare cells marked"

# Give the area, since an offscreen window has no size of its own
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list 0 0 [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
save_image -area $area -width 800 [file normalize doc/images/amu_bank_routed.png]

# Routed top picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
read_def $::env(FINAL_DIR)/amu_top.def

# Show the banks, the cells and the routed clock
# Signal wires and fill are left out, since at this scale they hide every cell.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::fit

# Mark the spare cells in green
puts "routed-picture: [select -type Inst -name spare_* -highlight 0] spare cells marked"

# Draw at three times the width of the document's picture
# The viewer skips cells under a pixel high, so the picture is drawn large and shrunk afterwards.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set picture [file normalize $::env(PICTURE_FULL)]
save_image -area $area -width 2400 $picture
puts "routed-picture: wrote $picture"

# Placed layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
read_def $::env(RESULTS_DIR)/[expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "8_place"}].def

# Show banks, pins and the cell density without the grid
# Single cells are under a pixel at this scale, so their density is drawn.
set options {}
foreach {control value} {
  "Nets/Power" false "Nets/Ground" false
  "Layers/M6" false "Layers/M7" false "Layers/M8" false "Layers/M9" false
  "Layers/V5" false "Layers/V6" false "Layers/V7" false "Layers/V8" false
  "Instances/Physical/*" false "Misc/Instances/names" true
  "Heat Maps/Placement Density" true
} {
  lappend options -display_option [list $control $value]
}

set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/images/amu_top_placed.png"}]
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 800 {*}$options $picture
puts "picture: wrote $picture"
exit

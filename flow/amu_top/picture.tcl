# Placed layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
read_def $::env(RESULTS_DIR)/[expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "8_place"}].def

# Find the spine between the bank columns
set block [ord::get_db_block]
set west_edge 0
set east_edge [ord::dbu_to_microns [[$block getDieArea] xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "amu_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set west_edge [expr {max($west_edge, [ord::dbu_to_microns [$box xMax]])}]
  } else {
    set east_edge [expr {min($east_edge, [ord::dbu_to_microns [$box xMin]])}]
  }
}

# Colour the register groups by the highlight groups 0 to 4
# Link registers green, response buffers yellow, port registers light green, output registers pink, AHB orange.
set group 0
foreach pattern {g_bank* g_response* g_port* g_output* u_ahb_slave*} {
  set count [select -type Inst -name $pattern -highlight $group]
  puts "picture: $count instances of $pattern in highlight group $group"
  incr group
}

# Mark the spare cells in blue, the highlight group 7
puts "picture: [select -type Inst -name spare_* -highlight 7] spare cells marked"

# Draw the spine and the banks' edges, without wires
set options {}
foreach {control value} {
  "Nets/Power" false "Nets/Ground" false "Nets/Signal" false "Nets/Clock" false
  "Instances/Physical/*" false
} {
  lappend options -display_option [list $control $value]
}
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/images/amu_top_placed.png"}]
set die [$block getDieArea]
set area [list [expr {$west_edge - 18.0}] 0 [expr {$east_edge + 18.0}] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 400 {*}$options $picture
puts "picture: wrote $picture"
exit

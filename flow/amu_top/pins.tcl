# Pin placement

source $::env(FLOW_DIR)/libraries.tcl
load_stage 2_banks

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Find the spine between the bank columns
set west_edge 0
set east_edge $die_width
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
set spine_center [expr {($west_edge + $east_edge) / 2.0}]
puts [format "pins: spine from %.3f to %.3f um" $west_edge $east_edge]

# Pin the clock under the spine
# Place it on an M5 track at the middle of the south edge.
set clock_x [expr {round(($spine_center - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name fab_clk -layer M5 -location [list $clock_x 0.2] -pin_size {0.024 0.4}

# Give each request port a slice of the south edge, west to east
set port_slice 72.0
set south_start [expr {$spine_center - 2 * $port_slice}]
for {set port 0} {$port < 4} {incr port} {
  set begin [expr {$south_start + $port * $port_slice}]
  set end [expr {$begin + $port_slice - 2.0}]
  set names [get_ports [list req${port}_* rsp${port}_*]]
  set_io_pin_constraint -pin_names $names -region bottom:$begin-$end
}

# Keep reset and scan beside the clock
set names [get_ports {fab_rst_n scan_*}]
set_io_pin_constraint -pin_names $names \
  -region bottom:[expr {$spine_center - 12.0}]-[expr {$spine_center + 12.0}]

# Put the AHB slave's pins on the north edge over the spine
set names [get_ports ahb_*]
set_io_pin_constraint -pin_names $names \
  -region top:[expr {$west_edge + 2.0}]-[expr {$east_edge - 2.0}]

place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 0.144 -corner_avoidance 2.0

save_stage 3_pins

# Bank floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read the design
read_lef $tech_lef
foreach lef [cell_lefs] {
  read_lef $lef
}
read_lef $macro_lef
foreach lib [lib_files] {
  read_liberty $lib
}
read_liberty $macro_lib
read_verilog $netlist
link_design $design
read_sdc $sdc_file

# Sum the cell area, counting each functional flop as its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Take the core fixed at RTL freeze
# Heights go in steps of 2.16 um and widths in steps of 0.432 um, the common multiples of the rows, sites
# and M4 and M5 tracks, so that a mirrored copy of the bank keeps every grid.
lassign $frozen_core core_width core_height

# Keep the macro row and its channels inside the core
set macro [$db findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]
set row_width [expr {$input_stage_width + 9 * $macro_width + 4 * $pin_channel + 4 * 2 * $macro_halo}]
if {$core_width < $row_width} {
  set core_width [expr {ceil($row_width / 0.432) * 0.432}]
}
if {$core_height < $macro_height + 10.0} {
  set core_height [expr {ceil(($macro_height + 10.0) / 2.16) * 2.16}]
}

# Make the outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Report the outline
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, ratio %.2f" \
  $die_width $die_height $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "area: cells %.1f um2 (%d flops as scan flops), macros %.1f um2, utilization %.1f%%" \
  $cell_area $flops $macro_area $utilization]

save_stage 1_floorplan

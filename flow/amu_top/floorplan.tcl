# Floorplan

source $::env(FLOW_DIR)/libraries.tcl

read_verilog $::env(NETLIST)
link_design amu_top
read_sdc $::env(SDC)

# Read the bank outline from its abstract
set bank_master [[ord::get_db] findMaster amu_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# Snap grids
# Bank corners sit on multiples of the row height and the M4 pitch in y, and of
# the site width, M5 and M7 pitches in x, so that the mirrored copies keep
# their pins on the top's tracks.
set grid_y 2.16
set grid_x 1.728
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Derive the die from the bank outline
set spine_width 60.0
set channel_max 12.0
set margin 2.16

set east_column_x [snap_up [expr {$bank_width + $spine_width}] $grid_x]
set row_pitch [snap_down [expr {$bank_height + $channel_max}] $grid_y]
set south_block [snap_up $south_height $grid_y]
set north_block [snap_up $north_height $grid_y]
set core_width [snap_up [expr {$east_column_x + $bank_width}] 0.054]
set core_height [expr {$south_block + 3 * $row_pitch + $bank_height + $north_block}]
set core_height [snap_up $core_height 0.27]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "floorplan: bank %.3f x %.3f um, spine %.3f um, channel %.3f um" \
  $bank_width $bank_height [expr {$east_column_x - $bank_width}] [expr {$row_pitch - $bank_height}]]
puts [format "floorplan: die %.3f x %.3f um, south block %.2f um, north block %.2f um" \
  $die_width $die_height $south_block $north_block]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Record the layout for later stages
set block [ord::get_db_block]
foreach {key value} [list \
    bank_width $bank_width bank_height $bank_height east_column_x $east_column_x \
    row_pitch $row_pitch south_block $south_block north_block $north_block margin $margin] {
  odb::dbDoubleProperty_create $block floorplan_$key $value
}

save_stage 1_floorplan

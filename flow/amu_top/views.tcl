# Top timing view of one corner

set view_corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $view_corner]
set platform $::env(PLATFORM_DIR)
set final_dir $::env(FINAL_DIR)
set view_dir $::env(VIEW_DIR)
set_thread_count 4
file mkdir $view_dir

# Read this corner's libraries and the bank's view of the same corner
# With several corners loaded, every view gets the slow corner's clock-to-output.
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_liberty $::env(BANK_VIEW_DIR)/amu_bank_$view_corner.lib
read_db $final_dir/amu_top.odb

# Read the functional constraints without the drivers on the inputs and without the uncertainty
# The model would count the clock port's driver into every arc and the uncertainty into every check,
# and the chip adds its own.
set sdc_dir $view_dir/sdc_$view_corner
file mkdir $sdc_dir
foreach path [glob [file dirname $::env(MODE_SDC)]/*.sdc] {
  set input [open $path]
  set output [open $sdc_dir/[file tail $path] w]
  foreach line [split [read $input] \n] {
    if {![regexp {^(set_driving_cell|set_clock_uncertainty)} [string trim $line]]} {
      puts $output $line
    }
  }
  close $input
  close $output
}
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $::env(MODE_SDC)]
set_propagated_clock [all_clocks]
read_spef $final_dir/amu_top.spef

# Write the view
set view $view_dir/amu_top_$view_corner.lib
write_timing_model -library_name amu_top_$view_corner -cell_name amu_top $view
report_worst_slack -max
report_worst_slack -min
puts "views: $view_corner view written to $view"

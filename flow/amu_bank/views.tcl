# Bank timing view of one corner

source [file join [file dirname [info script]] settings.tcl]
set view_corner $::env(BANK_VIEW_CORNER)
set library_corner [dict get {slow SS typical TT fast FF} $view_corner]

# Read this corner's libraries alone.
# With several corners loaded, every view gets the slow corner's clock-to-output.
foreach lib [lib_files $library_corner] {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $final_dir/$design.odb

# Read the constraints without the drivers on the inputs.
# The model would count the clock port's driver into every arc, and the top adds its own.
set view_sdc_dir $work_dir/views_sdc_$view_corner
file mkdir $view_sdc_dir
foreach path [glob [file dirname $sdc_file]/*.sdc] {
  set input [open $path]
  set output [open $view_sdc_dir/[file tail $path] w]
  foreach line [split [read $input] \n] {
    if {![regexp {^(set_driving_cell|set_clock_uncertainty)} [string trim $line]]} {
      puts $output $line
    }
  }
  close $input
  close $output
}
set ::clock_tree_built 1
read_sdc $view_sdc_dir/[file tail $sdc_file]
set_propagated_clock [all_clocks]
read_spef $final_dir/$design.spef

# Write the mean clock arrival at the registers beside their earliest and latest
# The view gives only the earliest and the latest, and most registers sit near the latest, so the top
# adds the difference between the mean and the middle of the two when it places the banks' registers.
file mkdir $abstract_dir
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals $arrival
  }
}
if {[llength $arrivals] == 0} {
  error "views: no register clock arrival"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set channel [open $abstract_dir/${design}_${view_corner}_clock.txt w]
puts $channel [format "registers %d mean %.2f earliest %.2f latest %.2f mean_past_middle %.2f" [llength $arrivals] \
  $mean $earliest $latest [expr {$mean - ($earliest + $latest) / 2.0}]]
close $channel
puts [format "views: %d register clock pins, mean %.1f ps, from %.1f to %.1f ps" [llength $arrivals] $mean $earliest $latest]

# Write the view
set view $abstract_dir/${design}_$view_corner.lib
write_timing_model -library_name ${design}_$view_corner -cell_name $design $view
report_worst_slack -max
report_worst_slack -min
puts "views: $view_corner view written to $view"

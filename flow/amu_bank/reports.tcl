# Routed bank reports

source [file join [file dirname [info script]] settings.tcl]
load_corners 14_finish
read_spef $final_dir/$design.spef
file mkdir $report_dir

# Report setup and hold at each corner on extracted parasitics
set report $report_dir/timing.rpt
file delete $report
report_corners routed
foreach corner {slow fast} {
  puts "reports: $corner corner"
  report_checks -path_delay max -scenes $corner -format full_clock -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -format full_clock -digits 1 >> $report
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format end -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format end -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# Report insertion and skew
set report $report_dir/clock_routed.rpt
file delete $report
foreach corner {slow fast} {
  report_clock_latency -scenes $corner >> $report
  report_clock_skew -setup -scenes $corner >> $report
  report_clock_skew -hold -scenes $corner >> $report
}
set channel [open $report]
puts [read $channel]
close $channel

# Report wire length and router violations
report_wire_length -summary -detailed_route
report_wire_length -net * -detailed_route -file $report_dir/wire_length.rpt
set violations [detailed_route -check_only -output_drc $report_dir/route_violations.rpt]
puts "reports: router check done, see $report_dir/route_violations.rpt"

# Count cells, area and threshold flavours, leaving out fill and taps, with the spares apart
set counts [dict create all 0 L 0 R 0 SL 0 fill 0 tap 0 macro 0 spare 0]
set cell_area 0.0
set spare_area 0.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts fill
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    dict incr counts spare
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  dict incr counts all
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} {
    dict incr counts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report $report_dir/cells.rpt
set channel [open $report w]
puts $channel [format "cells %d (LVT %d, RVT %d, SLVT %d), spares %d, taps %d, fill %d, macros %d" \
  [dict get $counts all] [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [dict get $counts spare] [dict get $counts tap] [dict get $counts fill] [dict get $counts macro]]
puts $channel [format "cell area %.1f um2, spare area %.1f um2, core %.1f um2" $cell_area $spare_area $core_area]
puts $channel [format "SLVT share %.1f%%" [expr {100.0 * [dict get $counts SL] / [dict get $counts all]}]]
close $channel
report_design_area
report_cell_usage -file $report_dir/cell_usage.rpt
set channel [open $report]
puts [read $channel]
close $channel

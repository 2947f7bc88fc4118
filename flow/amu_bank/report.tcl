# Placed timing and congestion

source [file join [file dirname [info script]] settings.tcl]
load_stage 8_detail_place

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
set report $work_dir/placed_timing.rpt

# Report setup at the slow corner
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format short
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "report: worst paths in $report"

# Report scan flops and cells by flavour, with the spares apart
set counts [dict create spares 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    dict incr counts spares
    continue
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
    dict incr counts $vt
  }
  if {[string match SDFH* $master]} {
    dict incr counts scan_flops
  }
}
puts "report: cells $counts"

# Estimate congestion with a quick global route
global_route -allow_congestion -congestion_report_file $work_dir/congestion.rpt -verbose

# Find access points on every pin, the macros' in the channels included
pin_access

save_stage 9_global_route

# Placed reports

source $::env(FLOW_DIR)/libraries.tcl
load_stage 8_place

# Route globally for congestion
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.3
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# Time the placed design at the slow corner
estimate_parasitics -global_routing
report_worst_slack -max > $reports/placed_timing.rpt
report_tns >> $reports/placed_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  >> $reports/placed_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/placed_timing.rpt
report_worst_slack -max
report_tns

# Estimate static drop from the bumps
# Each bank is charged 26 mW (nine SRAMs at 1.2 mW and its logic) until its own
# power run gives the figure.
set bank_power 0.026
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "amu_bank"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $bank_power
  }
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? 0.7 : 0.0}]
  set sources [open $reports/bumps_$net.csv w]
  set file [open $::env(BUMPS)]
  while {[gets $file line] >= 0} {
    if {[regexp "^\\s*$net\\s+(\[0-9.\]+)\\s+(\[0-9.\]+)" $line -> x y]} {
      puts $sources "$x, $y, 16, $volts"
    }
  }
  close $file
  close $sources
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $reports/bumps_$net.csv
}

save_stage 9_route

# Setup requirement of each top port, flat or from the top's timing view

set side $::env(PORT_SIDE)
set platform $::env(PLATFORM_DIR)
set top_final $::env(FINAL_DIR)
set output_file $::env(PORT_TIMING)
set period 1000.0

# Read the slow corner, with both levels flat or with the top's view in a wrapper
if {$side eq "flat"} {
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]]
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_verilog $::env(BANK_FINAL)/amu_bank.v
  read_verilog $top_final/amu_top.v
  link_design amu_top
  read_spef $top_final/amu_top.spef
  foreach bank [lsort [lmap cell [get_cells u_bank*] {get_full_name $cell}]] {
    read_spef -path $bank $::env(BANK_FINAL)/amu_bank.spef
  }
} elseif {$side eq "model"} {
  read_liberty $::env(VIEW_DIR)/amu_top_slow.lib

  # Wrap the view in a module with the top's ports
  set input [open $top_final/amu_top.v]
  set text [read $input]
  close $input
  set header [string range $text 0 [string first "wire " $text]]
  set declarations {}
  set connections {}
  foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $header] {
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper $::env(VIEW_DIR)/amu_top_wrapper.v
  set output [open $wrapper w]
  puts $output "module amu_top_wrapper ([join [lmap c $connections {regsub {^\.(\w+)\(.*$} $c {\1}}] {, }]);"
  puts $output [join $declarations \n]
  puts $output "  amu_top u_top ([join $connections {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design amu_top_wrapper
} else {
  error "port-timing: PORT_SIDE must be flat or model"
}

# Time every port against an ideal clock edge at the port, with no outside delay
# Both sides take the design's uncertainty and on-chip variation, as the chip will time the view.
create_clock -name fab_clk -period $period [get_ports fab_clk]
set_propagated_clock [all_clocks]
source $::env(MARGINS_SDC)
set_case_analysis 0 [get_ports scan_en]
set data_inputs [get_ports -filter "direction == input" {req* rsp* ahb_*}]
set data_outputs [get_ports -filter "direction == output" {req* rsp* ahb_*}]
set_input_delay 0 -clock fab_clk $data_inputs
set_output_delay 0 -clock fab_clk $data_outputs
set_load 10 $data_outputs

# Write the part of the cycle that each port needs inside the top
set channel [open $output_file w]
puts $channel "port,direction,requirement_ps"
set count 0
foreach port [concat $data_inputs $data_outputs] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set path [find_timing_paths -path_delay max $option $port]
  if {![llength $path]} {
    puts $channel "$name,$direction,untimed"
    continue
  }
  puts $channel [format "%s,%s,%.1f" $name $direction [expr {$period - [get_property [lindex $path 0] slack]}]]
  incr count
}
close $channel
puts "port-timing: $side requirements of $count ports written to $output_file"

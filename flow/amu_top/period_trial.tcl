# Setup endpoints of a routed build at a shorter period

set level $::env(TRIAL_LEVEL)
set period $::env(TRIAL_PERIOD)
set platform $::env(PLATFORM_DIR)
set top_final $::env(FINAL_DIR)
set bank_final $::env(BANK_FINAL)
set output $::env(TRIAL_CSV)

# Read the slow corner's libraries
puts "period-trial: $level at $period ps, SS libraries"
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Link the level and read its parasitics
if {$level eq "bank"} {
  read_verilog $bank_final/amu_bank.v
  link_design amu_bank
  read_spef $bank_final/amu_bank.spef
  set sdc_name amu_bank_func.sdc
} elseif {$level eq "top"} {
  read_liberty $::env(BANK_LIB)
  read_verilog $top_final/amu_top.v
  link_design amu_top
  read_spef $top_final/amu_top.spef
  set sdc_name amu_top_func.sdc
} else {
  read_verilog $bank_final/amu_bank.v
  read_verilog $top_final/amu_top.v
  link_design amu_top
  read_spef $top_final/amu_top.spef
  foreach bank [lsort [lmap cell [get_cells u_bank*] {get_full_name $cell}]] {
    read_spef -path $bank $bank_final/amu_bank.spef
  }
  set sdc_name amu_top_func.sdc
}

# Read the functional mode with the trial period
# The constraints are copied with only the clock's period changed.
set sdc_dir [file dirname $output]/period_trial_sdc_$level
file mkdir $sdc_dir
foreach path [glob constraints/*.sdc] {
  set input [open $path]
  set text [read $input]
  close $input
  if {[file tail $path] eq $sdc_name} {
    if {![regsub -- {-period [0-9.]+} $text "-period $period" text]} {
      error "period-trial: no period in $path"
    }
  }
  set channel [open $sdc_dir/[file tail $path] w]
  puts -nonewline $channel $text
  close $channel
}
set ::clock_tree_built 1
read_sdc $sdc_dir/$sdc_name
set_propagated_clock [all_clocks]
set read_period [get_property [get_clocks fab_clk] period]
puts "period-trial: fab_clk period $read_period ps"

# Write every failing endpoint with its startpoint and cells
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
set channel [open $output w]
puts $channel "slack_ps,startpoint,endpoint,cells"
foreach path $paths {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set instance [get_cells -quiet -of_objects $pin]
    if {[llength $instance] && [get_property $pin direction] eq "output"} {
      lappend cells [get_property $instance ref_name]
    }
  }
  puts $channel [format "%.1f,%s,%s,%s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [join $cells " "]]
}
close $channel
puts [format "period-trial: %d failing endpoints, WNS %.1f ps, TNS %.1f ps, in %s" [llength $paths] \
  [worst_slack -max] [total_negative_slack -max] $output]

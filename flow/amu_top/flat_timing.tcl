# Flat timing across both levels

set corner $::env(FLAT_CORNER)
set process [dict get {slow SS fast FF} $corner]
set platform $::env(PLATFORM_DIR)
set top_final $::env(FINAL_DIR)
set bank_final $::env(BANK_FINAL)
set reports $::env(REPORTS_DIR)
set report $reports/flat_timing_$corner.rpt
file mkdir $reports

# Read one corner's libraries
# One corner a session, so that no view or latency mixes the corners.
puts "flat-timing: reading the $process libraries"
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Read and link both levels' final netlists
puts "flat-timing: linking $top_final/amu_top.v with $bank_final/amu_bank.v"
read_verilog $bank_final/amu_bank.v
read_verilog $top_final/amu_top.v
link_design amu_top

# Read the top's parasitics, then the bank's once for each copy
read_spef $top_final/amu_top.spef
set banks [lsort [lmap cell [get_cells u_bank*] {get_full_name $cell}]]
if {[llength $banks] != 8} {
  error "flat-timing: found [llength $banks] bank instances, expected 8"
}
foreach bank $banks {
  puts "flat-timing: bank parasitics for $bank"
  read_spef -path $bank $bank_final/amu_bank.spef
}

# Read the functional mode behind the built tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Collect the bank pins that data crosses
set inputs {}
set outputs {}
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    if {[get_property $pin lib_pin_name] in {fab_clk VDD VSS}} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}
puts "flat-timing: [llength $inputs] bank inputs and [llength $outputs] bank outputs"

# Report the whole design and the paths across the boundary
set check [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
set channel [open $report w]
puts $channel "Flat $kind timing at $process, func mode, extracted parasitics of both levels"
close $channel
set summary [format "%s WNS %.1f ps, TNS %.1f ps" $kind [worst_slack -$check] [total_negative_slack -$check]]
puts "flat-timing: $process $summary"
set channel [open $report a]
puts $channel $summary
close $channel

report_checks -path_delay $check -group_path_count 10 -format end >> $report
puts "flat-timing: worst paths into the banks"
report_checks -path_delay $check -through $inputs -group_path_count 10 -format end >> $report
report_checks -path_delay $check -through $inputs -fields {slew cap fanout} -digits 1 >> $report
puts "flat-timing: worst paths out of the banks"
report_checks -path_delay $check -through $outputs -group_path_count 10 -format end >> $report
report_checks -path_delay $check -through $outputs -fields {slew cap fanout} -digits 1 >> $report

foreach {label pins} [list into $inputs out_of $outputs] {
  set paths [find_timing_paths -path_delay $check -through $pins -group_path_count 1]
  foreach path $paths {
    puts [format "flat-timing: worst %s %s path %s to %s, slack %.1f ps" $kind [string map {_ " "} $label] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}

# Measure the time that the top takes outside each bank port
# Each figure counts from the mean clock arrival at that bank's registers, as the bank's budgets do,
# so it can be set as the bank's input or output delay. The worst bank gives the figure of a port group.
set period [get_property [get_clocks fab_clk] period]
set uncertainty [expr {$corner eq "slow" ? 35.0 : 10.0}]
set groups {}
set bank_groups {}
set untimed {}
foreach bank $banks {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[string match $bank/* [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach pin [concat $inputs $outputs] {
    if {![string match $bank/* [get_full_name $pin]]} {
      continue
    }
    set name [get_property $pin lib_pin_name]
    regexp {^(req|rsp_credit|rsp|cfg|rst_n|scan_en|scan_in|scan_out)} $name -> group
    set direction [get_property $pin direction]
    set check [expr {$corner eq "slow" ? "max" : "min"}]
    set values {}
    # Time the leaf pins that the bank pin's inner net joins: the input buffer's input, or the output buffer's output
    set leaves {}
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
      if {[get_property $leaf direction] eq ($direction eq "input" ? "input" : "output")} {
        lappend leaves $leaf
      }
    }
    foreach {leaf edge} [concat {*}[lmap leaf $leaves {list $leaf rise $leaf fall}]] {
      set arrival [get_property $leaf arrival_${check}_$edge]
      set slack [get_property $leaf slack_${check}_$edge]
      if {![string is double -strict $arrival] || ![string is double -strict $slack] \
          || abs($arrival) > 1e6 || abs($slack) > 1e6} {
        continue
      }
      if {$direction eq "input"} {
        lappend values [expr {$arrival - $mean}]
      } elseif {$check eq "max"} {
        lappend values [expr {$period + $mean - $uncertainty - ($arrival + $slack)}]
      } else {
        lappend values [expr {$mean + $uncertainty - ($arrival - $slack)}]
      }
    }
    if {![llength $values]} {
      dict incr untimed $group
      continue
    }
    set worse [expr {$check eq "max" ? "max" : "min"}]
    set outside [tcl::mathfunc::$worse {*}$values]
    set key "$direction $group"
    if {![dict exists $groups $key] || [tcl::mathfunc::$worse $outside [lindex [dict get $groups $key] 0]] == $outside} {
      dict set groups $key [list $outside [get_full_name $pin]]
    }
    set key [list $bank $direction $group]
    if {![dict exists $bank_groups $key] || [tcl::mathfunc::$worse $outside [dict get $bank_groups $key]] == $outside} {
      dict set bank_groups $key $outside
    }
  }
}
set channel [open $report a]
set label [expr {$corner eq "slow" ? "longest" : "shortest"}]
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] outside pin
  set line [format "flat-timing: %s outside delay, %-17s %7.1f ps at %s" $label $key $outside $pin]
  puts $line
  puts $channel $line
}
dict for {group count} $untimed {
  set line "flat-timing: $count $group pins carry no timed path in this mode"
  puts $line
  puts $channel $line
}
close $channel

# Write the figure of each port group at each bank, for the budgets of the hand-off
set channel [open $reports/flat_outside_$corner.csv w]
puts $channel "bank,direction,group,outside_ps"
dict for {key outside} $bank_groups {
  puts $channel [format "%s,%.1f" [join $key ,] $outside]
}
close $channel

# Write the clock arrivals that the port budgets count from
# The flat mean over every register, banks included, is the arrival that the ingress tiles balance to.
# The top's own mean is what the top's sign-off counts from, and the port and output registers should
# stand close to the flat mean.
set groups [dict create flat {} top {} port {} output {}]
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    continue
  }
  set name [get_full_name $pin]
  dict lappend groups flat $arrival
  if {![string match u_bank* $name]} {
    dict lappend groups top $arrival
  }
  if {[string match g_port* $name]} {
    dict lappend groups port $arrival
  } elseif {[string match g_output* $name]} {
    dict lappend groups output $arrival
  }
}
set channel [open $reports/flat_arrivals_$corner.rpt w]
puts $channel "Clock arrivals at $process, rising edge, late, ps"
dict for {group values} $groups {
  if {[llength $values] == 0} {
    error "flat-timing: no $group registers"
  }
  set line [format "flat-timing: %-6s registers %6d, mean %6.1f, from %6.1f to %6.1f ps" $group [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  puts $line
  puts $channel $line
}
close $channel

report_clock_latency -include_internal_latency -digits 1 >> $report
puts "flat-timing: report in $report"

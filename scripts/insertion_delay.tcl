# Clock insertion delay, flat across both levels

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "no $name given"
  }
  return $default
}

proc need {path} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
  return $path
}

proc result {ok item detail} {
  puts [format "%s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

set failures 0

proc measure {} {
  set level [setting INSERTION_LEVEL top]
  set cap [setting INSERTION_CAP_PS 590]
  set driver [setting INSERTION_DRIVER BUFx4_ASAP7_75t_L]
  set report_file [setting INSERTION_REPORT build/checks/insertion_delay_$level.rpt]
  set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
  if {$level ni {top bank}} {
    error "INSERTION_LEVEL must be top or bank, not $level"
  }

  # Read the SS libraries
  puts "insertion-delay: reading the SS libraries"
  foreach flavor {LVT RVT SLVT} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${flavor}_SS_nldm_*.lib*]
    if {[llength $files] != 5} {
      error "found [llength $files] of the 5 $flavor SS libraries"
    }
    foreach file $files {
      read_liberty $file
    }
  }
  read_liberty [need $platform/lib/NLDM/fakeregfile_128x64.lib]

  # A layout tool links against LEF as well
  if {[llength [info commands read_lef]] > 0} {
    read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
    foreach flavor {L R SL} {
      read_lef [need $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
    }
    read_lef [need $platform/lef/fakeregfile_128x64.lef]
  }

  # Read and link the final netlists
  set bank_netlist [need [setting INSERTION_BANK_NETLIST]]
  set bank_spef [need [setting INSERTION_BANK_SPEF]]
  puts "insertion-delay: bank netlist $bank_netlist"
  read_verilog $bank_netlist
  if {$level eq "top"} {
    set top_netlist [need [setting INSERTION_TOP_NETLIST]]
    set top_spef [need [setting INSERTION_TOP_SPEF]]
    puts "insertion-delay: top netlist $top_netlist"
    read_verilog $top_netlist
    link_design amu_top
  } else {
    link_design amu_bank
  }

  # Read the parasitics, the bank's once for each copy
  set banks {}
  if {$level eq "top"} {
    puts "insertion-delay: top parasitics $top_spef"
    read_spef $top_spef
    foreach cell [get_cells u_bank*] {
      lappend banks [get_full_name $cell]
    }
    foreach bank [lsort $banks] {
      puts "insertion-delay: bank parasitics for $bank"
      read_spef -path $bank $bank_spef
    }
    if {[llength $banks] != 8} {
      error "found [llength $banks] bank instances, expected 8"
    }
  } else {
    puts "insertion-delay: bank parasitics $bank_spef"
    read_spef $bank_spef
  }

  # Clock from the port
  # The port is driven by the constraints' input driver, so its delay into the first buffer counts.
  set port [get_ports fab_clk]
  if {[llength $port] != 1} {
    error "no port fab_clk"
  }
  set period 1000
  create_clock -name fab_clk -period $period $port
  if {$driver ne "none"} {
    set_driving_cell -lib_cell $driver -pin Y $port
  } else {
    set_input_transition 0 $port
  }
  set_propagated_clock [all_clocks]

  # Collect the flop and SRAM clock pins
  set sinks {}
  set macros 0
  foreach cell [all_registers -cells] {
    set master [get_property $cell ref_name]
    if {[string match fakeregfile* $master]} {
      incr macros
      set wanted {rclk wclk}
    } else {
      set wanted {CLK}
    }
    set found 0
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in $wanted} {
        lappend sinks $pin
        incr found
      }
    }
    if {$found != [llength $wanted]} {
      error "[get_full_name $cell] ($master) has $found of its clock pins [join $wanted {, }]"
    }
  }
  set expected_macros [expr {$level eq "top" ? 72 : 9}]
  result [expr {[llength $sinks] > 0 && $macros == $expected_macros}] "$level clock sinks" \
    "[expr {[llength $sinks] - 2 * $macros}] flop and [expr {2 * $macros}] SRAM clock pins ($macros of $expected_macros SRAMs)"

  # Read each sink's late arrival of both clock edges
  # One basis throughout: SS, late (max) delays, no on-chip variation derate, each edge on its own.
  set arrivals {rise {} fall {}}
  set unclocked {}
  # The falling edge's arrival counts from the edge itself, half a period after the rising one.
  set edge_time [dict create rise 0.0 fall [expr {$period / 2.0}]]
  foreach pin $sinks {
    foreach edge {rise fall} {
      set arrival [expr {[get_property $pin arrival_max_$edge] - [dict get $edge_time $edge]}]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      dict lappend arrivals $edge [list $arrival [get_full_name $pin]]
    }
  }
  result [expr {[llength $unclocked] == 0}] "$level clock arrivals" \
    [expr {[llength $unclocked] == 0 ? "every sink has an arrival of both edges" \
      : "[llength $unclocked] sink edges without one, first [lindex $unclocked 0]"}]
  foreach edge {rise fall} {
    if {[llength [dict get $arrivals $edge]] == 0} {
      error "no arrivals of the $edge edge"
    }
    dict set arrivals $edge [lsort -real -index 0 [dict get $arrivals $edge]]
  }

  # Take the edge whose latest sink is later
  set later rise
  if {[lindex [dict get $arrivals fall] end 0] > [lindex [dict get $arrivals rise] end 0]} {
    set later fall
  }
  lassign [lindex [dict get $arrivals $later] 0] earliest earliest_pin
  lassign [lindex [dict get $arrivals $later] end] latest latest_pin

  # Group by partition, for each edge
  set groups {}
  foreach edge {rise fall} {
    foreach entry [dict get $arrivals $edge] {
      lassign $entry arrival name
      set group [expr {[regexp {^(u_bank\d+)/} $name -> bank] ? $bank : $level}]
      if {![dict exists $groups $edge $group]} {
        dict set groups $edge $group [list $arrival $arrival 0]
      }
      lassign [dict get $groups $edge $group] low high count
      dict set groups $edge $group [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
    }
  }

  # Write the report
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report "Clock insertion delay from fab_clk, in ps"
  puts $report "Basis: SS, late (max) arrival at each flop and SRAM clock pin, no on-chip variation derate,"
  puts $report "port driven by $driver. Skew is the latest less the earliest sink of one edge."
  puts $report [format "Insertion delay: %.1f ps on the %s edge, cap %s ps" $latest [dict get {rise rising fall falling} $later] $cap]
  foreach edge {rise fall} {
    set edge_arrivals [dict get $arrivals $edge]
    puts $report ""
    puts $report [format "%s edge: %.1f to %.1f ps, skew %.1f ps" [string totitle $edge] \
      [lindex $edge_arrivals 0 0] [lindex $edge_arrivals end 0] \
      [expr {[lindex $edge_arrivals end 0] - [lindex $edge_arrivals 0 0]}]]
    puts $report [format "%-10s %8s %8s %8s %8s" group sinks earliest latest spread]
    foreach group [lsort -dictionary [dict keys [dict get $groups $edge]]] {
      lassign [dict get $groups $edge $group] low high count
      puts $report [format "%-10s %8d %8.1f %8.1f %8.1f" $group $count $low $high [expr {$high - $low}]]
    }
  }
  set edge_arrivals [dict get $arrivals $later]
  puts $report ""
  puts $report "Latest sinks, $later edge"
  foreach entry [lrange [lreverse $edge_arrivals] 0 19] {
    puts $report [format "%8.1f  %s" {*}$entry]
  }
  puts $report ""
  puts $report "Earliest sinks, $later edge"
  foreach entry [lrange $edge_arrivals 0 9] {
    puts $report [format "%8.1f  %s" {*}$entry]
  }
  close $report
  puts "insertion-delay: report in $report_file"
  foreach edge {rise fall} {
    foreach group [lsort -dictionary [dict keys [dict get $groups $edge]]] {
      lassign [dict get $groups $edge $group] low high count
      puts [format "insertion-delay: %-4s %-8s %6d sinks, %6.1f to %6.1f ps" $edge $group $count $low $high]
    }
  }

  result [expr {$latest <= $cap}] "$level insertion delay" \
    [format "%.1f ps on the %s edge at %s (cap %s ps), earliest %.1f ps at %s, skew %.1f ps" \
      $latest [dict get {rise rising fall falling} $later] $latest_pin $cap $earliest $earliest_pin [expr {$latest - $earliest}]]
}

if {[catch measure message]} {
  puts "FAIL  insertion delay: $message"
  exit 1
}
puts "insertion-delay: [expr {$failures == 0 ? {every item passed} : "$failures failed"}]"
exit [expr {$failures > 0}]

# Stand-alone constraints of one level

source [file join [file dirname [info script]] kit_liberty.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "no $name given"
  }
  return $::env($name)
}

proc need {path} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
  return $path
}

# Worst setup and hold slack, overall and at every port
# Returns lines of the figures file: "worst SETUP HOLD", then "port NAME SETUP HOLD" for each data port,
# "none" where no path starts or ends at the port. The slacks come from the paths, because a port's own slack
# property also counts required times that reach a port held constant by set_case_analysis.
proc slacks {} {
  set lines [list "worst [shown [worst_slack -max]] [shown [worst_slack -min]]"]
  set clock_ports [get_ports fab_clk]
  set ports 0
  foreach direction {input output} option {-from -to} {
    foreach port [get_ports -filter "direction == $direction"] {
      if {$port in $clock_ports} {
        continue
      }
      set pair {}
      foreach side {max min} {
        set found [lmap path [find_timing_paths -path_delay $side $option $port -group_path_count 1] {
          get_property $path slack
        }]
        lappend pair [expr {[llength $found] ? [shown [tcl::mathfunc::min {*}$found]] : "none"}]
      }
      lappend lines [list port [get_full_name $port] {*}$pair]
      incr ports
    }
  }
  if {!$ports} {
    error "no input or output port besides the clock"
  }
  return $lines
}

# Figures by port name, "" for the worst slacks, from the lines of slacks or of a figures file
proc figures_of {lines origin} {
  set figures {}
  foreach line $lines {
    if {[regexp {^worst (\S+) (\S+)$} $line -> setup hold]} {
      dict set figures "" [list $setup $hold]
    } elseif {![catch {llength $line} count] && $count == 4 && [lindex $line 0] eq "port"} {
      dict set figures [lindex $line 1] [lrange $line 2 3]
    } else {
      error "unparsed line in $origin: $line"
    }
  }
  if {![dict exists $figures ""]} {
    error "no worst slacks in $origin"
  }
  return $figures
}

proc read_figures {path} {
  set channel [open [need $path]]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  figures_of $lines $path
}

# Difference of two slacks, 0 when neither port has a path
proc gap {written project} {
  if {$written eq $project} {
    return 0.0
  }
  if {[string is double -strict $written] && [string is double -strict $project]} {
    return [expr {abs($written - $project)}]
  }
  return Inf
}

proc shown {slack} {
  if {[string is double -strict $slack]} {
    return [format %.6f $slack]
  }
  return $slack
}

# Rounding allowed between the written file and the project's constraints
# write_sdc gives every time in ps with a fixed number of decimals, so each written time lies within half a unit
# of its last decimal of the timer's own value. A port's slack adds three written times (the period, the
# uncertainty and the port's delay), and each of the two compared slacks is kept to six decimals.
proc rounding {text} {
  set decimals {}
  foreach {- number} [regexp -all -inline -line \
    {^(?:create_clock .*-period|set_clock_uncertainty -\w+|set_(?:input|output)_delay) (-?[\d.]+) } $text] {
    lappend decimals [expr {[regexp {\.(\d+)$} $number -> digits] ? [string length $digits] : 0}]
  }
  set decimals [lsort -unique $decimals]
  if {[llength $decimals] != 1} {
    error "expected every period, uncertainty and port delay with one number of decimals, found [join $decimals {, }]"
  }
  expr {3 * 0.5 * 10.0 ** -[lindex $decimals 0] + 2 * 0.5e-6}
}

proc run {} {
  set level [setting SDC_LEVEL]
  set mode [setting SDC_MODE]
  set step [setting SDC_STEP]
  set corner [setting SDC_CORNER]
  set final [setting SDC_FINAL]
  set source_sdc [setting SDC_SOURCE]
  set written [setting SDC_WRITTEN]
  set work [setting SDC_WORK]
  set figures_file $work/${level}_${mode}_$corner.figures
  set platform [setting FLOW_HOME]/platforms/asap7
  set process [dict get {slow SS typical TT fast FF} $corner]
  set label "$level $mode"
  if {$step ni {resolve written}} {
    error "SDC_STEP must be resolve or written, not $step"
  }

  # Read one corner's libraries
  # One corner a session, as for the timing views, so that no corner's delays leak into another's.
  puts "handoff-sdc: $label, reading the $process libraries"
  read_kit_libraries $platform $process $work/liberty
  if {$level eq "amu_top"} {
    read_liberty [need [setting SDC_BANK_VIEWS]/amu_bank_$corner.lib]
  }

  # Link the final netlist and read its parasitics
  puts "handoff-sdc: $label, linking $final/$level.v"
  read_verilog [need $final/$level.v]
  link_design $level
  read_spef [need $final/$level.spef]

  # Time with the written file alone, port by port
  if {$step eq "written"} {
    set channel [open [need $written]]
    set text [read $channel]
    close $channel
    set tolerance [rounding $text]
    read_sdc $written
    set project [read_figures $figures_file]
    set figures [figures_of [slacks] "this session"]
    puts "handoff-sdc: $label at $process with $written"

    # Compare the worst slacks, then each port's
    set largest 0.0
    set worst_differs 0
    set differing {}
    set problems {}
    dict for {name pair} $project {
      if {![dict exists $figures $name]} {
        lappend problems "port $name is timed under the project's constraints only"
        lappend differing $name
        continue
      }
      foreach check {setup hold} value [dict get $figures $name] source_value $pair {
        set difference [gap $value $source_value]
        set largest [expr {max($largest, $difference)}]
        if {$difference <= $tolerance} {
          continue
        }
        set what [expr {$name eq "" ? "worst $check slack" : "port $name $check slack"}]
        lappend problems "$what [shown $value] ps, the project's [shown $source_value] ps"
        if {$name eq ""} {
          set worst_differs 1
        } else {
          lappend differing $name
        }
      }
    }
    foreach name [dict keys $figures] {
      if {![dict exists $project $name]} {
        lappend problems "port $name is timed under the written constraints only"
        lappend differing $name
      }
    }

    # Report the first differences and the largest
    foreach problem [lrange $problems 0 9] {
      puts "FAIL  $label at $process: $problem"
    }
    if {[llength $problems] > 10} {
      puts "handoff-sdc: $label at $process: [expr {[llength $problems] - 10}] more differences"
    }
    set ports [expr {[dict size $project] - 1}]
    puts [format "handoff-sdc: %s at %s: setup WNS %s ps, hold WNS %s ps, %d ports" \
      $label $process {*}[dict get $figures ""] $ports]
    set count [llength [lsort -unique $differing]]
    if {$count || $worst_differs} {
      set what [expr {$count == 1 ? "1 port" : "$count ports"}]
      if {$worst_differs} {
        set what [expr {$count ? "$what and the worst slacks differ" : "the worst slacks differ"}]
      } else {
        append what [expr {$count == 1 ? " differs" : " differ"}]
      }
      puts [format "FAIL  %s timing at %s: %s from the project's constraints, largest difference %.6f ps (at most %.6f ps)" \
        $label $process $what $largest $tolerance]
      exit 1
    }
    puts [format "PASS  %s timing at %s: the worst slacks and all %d ports equal the project's, largest difference %.6f ps (at most %.6f ps)" \
      $label $process $ports $largest $tolerance]
    exit 0
  }

  # Time with the project's constraints on the built tree
  # The budgets are resolved against this corner's mean clock arrival.
  set ::clock_tree_built 1
  read_sdc [need $source_sdc]
  set figures [slacks]
  puts "handoff-sdc: $label at $process with $source_sdc: [lindex $figures 0] ps, [expr {[llength $figures] - 1}] ports"
  file mkdir [file dirname $figures_file]
  set channel [open $figures_file w]
  puts $channel [join $figures \n]
  close $channel

  # Write the constraints as the timer holds them
  file mkdir [file dirname $written]
  write_sdc -no_timestamp $written.raw
  set channel [open $written.raw]
  set text [read $channel]
  close $channel
  file delete $written.raw

  # Drop the library from each driving cell
  # write_sdc names the kit's library as the timer loaded it, which an integrator may load under another name.
  # Without it the cell is found by name in whichever libraries are loaded.
  set text [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
  set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  if {[llength $pins] != 1} {
    error "expected the budgets to count from one reference pin, found [llength $pins]"
  }
  if {[regexp -line {^\s*source\M} $text] || [string first /opt $text] >= 0} {
    error "the written constraints still source a file or name /opt"
  }
  regexp {\{([^\}]+)\}} [lindex $pins 0] -> pin

  # Add the title and write the file
  set channel [open $written w]
  puts $channel "# Generated by scripts/write_handoff_sdc.tcl from $source_sdc; do not edit"
  puts $channel "# $level, $mode mode at $process only, resolved on $final. The port budgets count from the"
  puts $channel "# clock pin $pin, the register nearest the mean clock arrival at $process."
  puts -nonewline $channel $text
  close $channel
  puts "handoff-sdc: $label, wrote $written with the budgets counting from $pin"
}

if {[catch run message]} {
  puts "FAIL  handoff-sdc: $message"
  exit 1
}

# Libraries and views

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# Read the outline's settings
source $::env(OUTLINE)

# Vertical supply straps of the core grid: width, spacing, pitch and offset from the core's west edge
set vertical_straps {M5 {0.12 2.58 5.4 1.5} M7 {0.544 4.856 10.8 2.0}}

set_thread_count 4

# Read technology, cells and the bank abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)

# Read the slow corner, or the slow and fast corners where a stage sets corners
# Stages behind the clock tree repair hold at FF, so they set corners to {slow fast} before sourcing this file.
if {![info exists corners]} {
  set corners {slow}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  # Take the oldest release of each file, since the platform carries a newer RVT FF SIMPLE beside the one its flow reads
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*.lib*]]
      read_liberty {*}$scope [lindex $files 0]
    }
  }
  set bank_variable [dict get {slow BANK_LIB fast BANK_FAST_LIB} $corner]
  if {[info exists ::env($bank_variable)] && $::env($bank_variable) ne ""} {
    read_liberty {*}$scope $::env($bank_variable)
  }
}
source $platform/liberty_suppressions.tcl

# Behind the tree the SDC is read with clock_tree_built set, so that port budgets count from the registers' mean arrival
proc load_stage {name {tree_built 0}} {
  read_db $::results/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
}

proc load_stage_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Report clock arrivals at the bank pins and the top's registers
# The bank's own latency is not in these numbers: the banks' registers sit about 200 ps behind their pin.
proc report_clock_arrivals {file} {
  set groups {}
  foreach pin [get_pins -hierarchical */fab_clk] {
    dict lappend groups bank_pins [get_property $pin arrival_max_rise]
  }
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "amu_bank"} {
      continue
    }
    dict lappend groups registers [get_property $pin arrival_max_rise]
  }
  set channel [open $file w]
  dict for {group values} $groups {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "clock: %-10s %5d pins, %6.1f to %6.1f ps, mean %6.1f ps" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
    puts $line
    puts $channel $line
  }
  close $channel
  foreach corner $::corners {
    set scope [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    report_clock_latency {*}$scope -include_internal_latency >> $file
    report_clock_skew -setup {*}$scope >> $file
    report_clock_skew -hold {*}$scope >> $file
  }
}

# Switch between the functional mode and the flow mode
# Setup is repaired and judged in the functional mode, which holds scan_en at 0 as the mode SDC does.
# Hold is repaired in the flow mode, which leaves scan_en free, so that the shift paths are repaired too.
# Left free for setup, scan_en must reach the banks 150 ps ahead of their pin clock at the functional
# period, which no repair can meet, and setup repair then stops at that end.
set functional 0
proc functional_mode {on} {
  if {$on && !$::functional} {
    set_case_analysis 0 [get_ports scan_en]
  } elseif {!$on && $::functional} {
    unset_case_analysis [get_ports scan_en]
  }
  set ::functional $on
}

# Print setup in the functional mode and hold in the flow mode, at each loaded corner
proc report_corners {label} {
  set was $::functional
  set results {}
  foreach {mode check} {1 max 0 min} {
    functional_mode $mode
    foreach corner $::corners {
      set scope [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
      dict set results $corner $check [list [worst_slack -$check {*}$scope] [total_negative_slack -$check {*}$scope]]
    }
  }
  functional_mode $was
  dict for {corner result} $results {
    puts [format "%s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label $corner \
      {*}[dict get $result max] {*}[dict get $result min]]
  }
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# Repair hold of the functional paths, with the scan inputs' checks off, then of the scan links.
# Each group has its own margin, from how far extraction moved its hold below the repair stage's estimate
# in run 19: functional paths up to 12.7 ps, scan links up to 10.3 ps.
set hold_margin 20
set scan_hold_margin 12
# Functional hold repair keeps 30 ps of setup, the setup repair's own margin. At 1.000 ns it otherwise
# put up to 86 ps of delay on the D pins of the port registers, behind the valid bit's select, where
# the estimate's clock at FF came later than extraction's: extracted hold there was +58.9 ps and setup
# -23.4 ps (run 25c).
set hold_setup_margin 30
proc repair_functional_then_scan_hold {buffer_percent {functional_margin ""} {scan_margin ""}} {
  if {$functional_margin eq ""} {
    set functional_margin $::hold_margin
  }
  if {$scan_margin eq ""} {
    set scan_margin $::scan_hold_margin
  }
  set scan_checks [get_lib_cells */SDFH*]
  set_disable_timing -from CLK -to SI $scan_checks
  repair_timing -hold -hold_margin $functional_margin -setup_margin $::hold_setup_margin -max_buffer_percent $buffer_percent
  unset_disable_timing -from CLK -to SI $scan_checks
  repair_timing -hold -hold_margin $scan_margin -max_buffer_percent $buffer_percent
}

# Keep repairs off the thin and scan cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Count hold endpoints under a slack by link direction, in the flow mode, at one corner
# Groups: bank to top, top to bank, top scan inputs, other top paths and ports.
proc report_hold_groups {label corner limit} {
  set scope [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
  set groups [dict create bank_to_top {} top_to_bank {} scan {} top {} ports {}]
  foreach path [find_timing_paths -path_delay min {*}$scope -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $limit] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    if {[string match u_bank* $end]} {
      set group top_to_bank
    } elseif {[string match u_bank* $start]} {
      set group bank_to_top
    } elseif {[string first / $start] < 0 || [string first / $end] < 0} {
      set group ports
    } elseif {[string match */SI $end]} {
      set group scan
    } else {
      set group top
    }
    dict lappend groups $group $slack
  }
  dict for {group slacks} $groups {
    if {[llength $slacks] == 0} {
      puts [format "%s: %s hold %-12s none under %.0f ps" $label $corner $group $limit]
    } else {
      puts [format "%s: %s hold %-12s %5d under %.0f ps, worst %.1f ps" $label $corner $group \
        [llength $slacks] $limit [tcl::mathfunc::min {*}$slacks]]
    }
  }
}

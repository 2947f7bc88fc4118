# Register file setup and hold requirements on the routed bank

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "no $name given"
  }
  return $::env($name)
}

set corner [setting CHECK_CORNER]
set pins [setting CHECK_PINS]
set netlist [setting CHECK_NETLIST]
set spef [setting CHECK_SPEF]
set sdc [setting CHECK_SDC]
set platform [setting FLOW_HOME]/platforms/asap7
if {$corner ni {SS FF}} {
  error "CHECK_CORNER must be SS or FF, not $corner"
}

# Read this corner's libraries and the routed bank
puts "register-file checks: reading the $corner libraries"
foreach flavor {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_verilog $netlist
link_design amu_bank
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Give the library check and slack of each pin
proc report_pin {label} {
  foreach name $::pins {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "no pin $name"
    }
    foreach {kind delay} {hold min setup max} {
      sta::redirect_string_begin
      report_checks -to $pin -path_delay $delay -format full -digits 2
      set text [sta::redirect_string_end]
      if {![regexp "(-?\[\\d.\]+)\\s+\[-\\d.\]+\\s+library $kind time" $text -> requirement]
          || ![regexp {(-?[\d.]+)\s+slack} $text -> slack]} {
        error "no $kind check at $name"
      }
      puts [format "register-file checks: %-9s %s %-5s %-40s requirement %6.2f ps, slack %7.2f ps" \
        $label $::corner $kind $name [expr {abs($requirement)}] $slack]
    }
  }
}

# Report with the constraints' check derate, then with the checks at their typical values
report_pin derated
set register_file [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.0 -cell_check $register_file
set_timing_derate -late 1.0 -cell_check $register_file
report_pin typical

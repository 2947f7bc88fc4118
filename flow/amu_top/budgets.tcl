# Bank output budgets

# Time every bank output at the end of its budget in the slow corner
# A bank's view gives the built bank's own clock-to-output delay, so the top was free to take more than the
# budget outside a bank: bank 4's response link took 582.0 ps against 560 ps in run 33 while every slack
# passed. The repair stages therefore see each output leave at the bank's mean register arrival behind its
# clock pin, plus the period less the setup uncertainty and the budget. The timer applies the late derate
# to an assigned delay, so the delay is divided by it.
proc time_bank_outputs_at_budgets {} {
  set clock_file [file rootname $::env(BANK_LIB)]_clock.txt
  set channel [open $clock_file]
  set text [read $channel]
  close $channel
  if {![regexp {registers \d+ mean ([-\d.]+)} $text -> mean]} {
    error "budgets: no mean register arrival in $clock_file"
  }

  set channel [open [file join $::env(FLOW_DIR) .. .. constraints amu_bank_common.sdc]]
  set text [read $channel]
  close $channel
  set budgets {}
  foreach {group variable} {rsp response_budget scan_out scan_out_budget} {
    if {![regexp "set $variable (\\d+)" $text -> budget]} {
      error "budgets: no $variable in the bank's constraints"
    }
    dict set budgets $group $budget
  }

  set channel [open [file join $::env(FLOW_DIR) .. .. constraints margins.sdc]]
  set text [read $channel]
  close $channel
  if {![regexp {set_clock_uncertainty -setup ([\d.]+)} $text -> uncertainty] \
      || ![regexp {set_timing_derate -late ([\d.]+) -cell_delay} $text -> derate]} {
    error "budgets: no setup uncertainty or late derate in the margins"
  }

  set period [get_property [get_clocks fab_clk] period]
  set scope [expr {[llength $::corners] > 1 ? [list -corner slow] : {}}]
  set count 0
  foreach bank [get_cells u_bank*] {
    set bank_name [get_full_name $bank]
    foreach pin [get_pins $bank_name/*] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_property $pin lib_pin_name]
      if {![regexp {^(rsp|scan_out)} $name -> group] || [string match rsp_credit* $name]} {
        error "budgets: no budget for bank output $bank_name/$name"
      }
      set delay [expr {($mean + $period - $uncertainty - [dict get $budgets $group]) / $derate}]
      foreach edge {-rise -fall} {
        set_assigned_delay -cell {*}$scope -max $edge -from [get_pins $bank_name/fab_clk] -to $pin $delay
      }
      incr count
    }
  }
  puts [format "budgets: %d bank outputs timed at their budgets, from a bank mean arrival of %.1f ps behind the clock pin" \
    $count $mean]
}

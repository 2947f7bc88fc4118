# Flow checks on bad inputs

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
foreach lib [glob $platform_dir/lib/NLDM/*_LVT_SS_*] {
  read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_def $::env(PLACED_DEF)
source flow/common/strict_checks.tcl

set missed 0
proc expect_failure {name script} {
  global missed
  if {[catch {uplevel #0 $script} message]} {
    puts "PASS  $name fails as it must: $message"
  } else {
    puts "FAIL  $name passed on a bad input"
    incr missed
  }
}

# Check a constraint that matches nothing
expect_failure "unmatched constraint" {read_sdc_strict tests/cases/amu_bank_unmatched_port.sdc}

# Check an endpoint with no constraint
expect_failure "unconstrained endpoint" {check_constrained}

# Check a supply pin left open
set block [ord::get_db_block]
set victim [lindex [$block getInsts] 0]
foreach iterm [$victim getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
  }
}
expect_failure "open supply pin" {check_supplies}

# Check a turned macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}
expect_failure "turned macro" {check_macros}

# Check registers beyond the reach of the spare groups, with the east groups left out of the plan
source flow/common/spares.tcl
set centres {}
set plan tests/cases/amu_bank_spare_groups_west_only.txt
set channel [open $plan]
foreach line [split [read $channel] \n] {
  if {[regexp {^group [0-9]+ ([0-9.]+) ([0-9.]+) [a-z]+$} $line -> x y]} {
    lappend centres [list $x $y]
  } elseif {[regexp {^cell } $line]} {
    continue
  } elseif {$line ne "" && ![string match #* $line]} {
    error "unparsed line in $plan: $line"
  }
}
close $channel
expect_failure "register out of spare reach" {spare::check_reach registers [spare::targets registers] $centres 20.0}

if {$missed > 0} {
  error "$missed flow checks passed on bad inputs"
}
puts "flow checks: every check failed on its bad input"

# Synthesis of one level

if {[llength $argv] < 4} {
  error "usage: gatesyn tools/synth.tcl DESIGN OUT_DIR SDC SOURCES.."
}
lassign $argv design out_dir sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir
puts "synth: $design from [llength $sources] sources, constraints $sdc"

# Pin the thread count
set_thread_count 8

# Read the slow corner
# LVT is the base flavour. SYNTH_VT can add SLVT, which the layout must then hold under 35% of the cells.
set flavours LVT
if {[info exists ::env(SYNTH_VT)] && $::env(SYNTH_VT) ne ""} {
  set flavours $::env(SYNTH_VT)
}
foreach flavour $flavours {
  read_liberty [list \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}

# Read the cell views for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  set tag [dict get {LVT L RVT R SLVT SL} $flavour]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Read the macros last, since the first library sets the units
set boxes {}
switch $design {
  amu_bank {
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_lef $platform/lef/fakeregfile_128x64.lef
  }
  amu_top {
    set boxes amu_bank
  }
  default {
    error "synth: no settings for $design"
  }
}

# Bar cells
# Every flop must have a scan twin for the layout to swap in (DFFHQNx1 and x2 become SDFHx1 and x2), so the
# other flops and the latches are barred. Scan flops and clock gates come only from the RTL and the layout,
# and the instantiated ICGx2 keeps its size. The fractional drives are barred as in the platform.
set_dont_use {
  DFFHQx4_* DFFHQNx3_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
  ICGx1_* ICGx2p67DC_* ICGx3_* ICGx4* ICGx5* ICGx6p67DC_* ICGx8DC_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Read the design
foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $design $sources

# Keep registers as written
# Registers keep their names and polarity, and constant or equal ones stay, so that sign-off can pair
# every register of the netlist with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Aim 5% beyond the sign-off derate, which leaves room for placement at about 0.1% of area
set_layout_estimate -figures {derate 0.05}

# Constrain
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out_dir/stages

# Write netlist and reports
write_netlist $out_dir/$design.v
report_results > $out_dir/$design.results.rpt
report_cell_usage -flat > $out_dir/$design.cells.rpt
report_design_area > $out_dir/$design.area.rpt
report_estimate -path_count 10 > $out_dir/$design.estimate.rpt
report_checks -path_count 10 -digits 1 > $out_dir/$design.timing.rpt

# Count cells by kind
set cells [get_cells *]
set flops [get_cells -filter "ref_name =~ DFF*" *]
set buffers [get_cells -filter "ref_name =~ BUF*" *]
set inverters [get_cells -filter "ref_name =~ INV*" *]
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
set blocks [get_cells -filter "ref_name =~ fakeregfile* || ref_name == amu_bank" *]
set logic [expr {[llength $cells] - [llength $flops] - [llength $buffers] - [llength $clock_gates] - [llength $blocks]}]
set area 0.0
foreach cell [get_cells -filter "ref_name != amu_bank" *] {
  set area [expr {$area + [get_property $cell area]}]
}

# Write the summary
set summary [open $out_dir/$design.summary.rpt w]
puts $summary "cells [llength $cells]"
puts $summary "flops [llength $flops]"
puts $summary "logic_without_buffers $logic"
puts $summary "inverters [llength $inverters]"
puts $summary "buffers [llength $buffers]"
puts $summary "clock_gates [llength $clock_gates]"
puts $summary "macros [llength $blocks]"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "worst_slack_unbuffered_ps [format %.1f [worst_slack -max]]"
close $summary
report_results
puts "synth: wrote $out_dir/$design.v"

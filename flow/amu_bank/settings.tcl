# Bank layout settings

# Paths
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design amu_bank
set netlist $::env(BANK_NETLIST)
set sdc_file $::env(BANK_SDC)
set work_dir $::env(BANK_WORK)
set_thread_count $::env(BANK_THREADS)

# Strict reads and checks
source [file join [file dirname [info script]] .. common strict_checks.tcl]

# Libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master fakeregfile_128x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib
# LVT is the base flavour. SLVT is loaded only for the swap on failing paths after setup repair.
set vt_flavors {L SL}
set corner SS

# Floorplan
set site asap7sc7p5t
set target_utilization 0.53
# Outline fixed at RTL freeze: die 166.320 x 66.960 um, core 162.000 x 62.640 um inside the 2.16 um margins,
# 53% of the synthesized area at freeze with scan flops and the nine register files
set frozen_core {162.000 62.640}
set utilization_limit 0.65
set aspect_ratio 2.5
# The core edge sits on a common multiple of the row height and the M4 track pitch,
# so that macros standing on it have their M4 pins on tracks.
set core_margin 2.16
set macro_halo 1.0
set pin_channel 10.0
set channel_density 40
set input_stage_width 14.0

# Pins
set pin_layer M4

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Placement
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set scan_chains 4

# Spare groups, in um
# Two rows of groups run along the logic strip at this pitch. Every register and macro signal pin must lie
# within the reach of a group centre. The stage plans registers to the reach less the margin, since they
# still move in legalization and repair.
set spare_pitch 20.0
set spare_reach 20.0
set spare_reach_margin 1.0

# Clock tree
set clock_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set macro_clock_pins {rclk wclk}

# Repair, in ps
set setup_margin 10
# Hold margins, from the drop between the repair stage's estimate and extracted hold (run 19).
# Functional paths dropped up to 7.5 ps and keep 20 ps. Scan links, chained within a clock leaf,
# dropped up to 6.0 ps and get 8 ps.
set hold_margin 20
set scan_hold_margin 8
set hold_cells {HB*xp67_ASAP7_75t_L}
set hold_buffer_percent 50

# Routing and finish
set routing_adjustment 0.25
set pin_via_layer M5
set extraction_rules $platform_dir/rcx_patterns.rules
# Plain fill only, since decap cells added after routing can break spacing to the wires
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set final_dir [file join [file dirname $work_dir] final]
set report_dir [file join [file dirname $work_dir] reports]
set abstract_dir [file join [file dirname $work_dir] abstract]

proc lib_files {{corner ""}} {
  global platform_dir vt_flavors
  if {$corner eq ""} {
    set corner $::corner
  }
  set dir $platform_dir/lib/NLDM
  set files {}
  foreach vt $vt_flavors {
    set flavor [dict get {L LVT R RVT SL SLVT} $vt]
    lappend files {*}[glob $dir/asap7sc7p5t_*_${flavor}_${corner}_nldm_2*.lib*]
  }
  return $files
}

proc cell_lefs {} {
  global platform_dir vt_flavors
  set files {}
  foreach vt $vt_flavors {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# Load a saved stage with its libraries and constraints
proc load_stage {name} {
  global work_dir macro_lib sdc_file platform_dir
  foreach lib [lib_files] {
    read_liberty $lib
  }
  read_liberty $macro_lib
  read_db $work_dir/$name.odb
  read_sdc_strict $sdc_file
  source $platform_dir/setRC.tcl
}

# Load a stage with the slow and fast libraries, each at its own corner.
# Behind the tree the SDC must see clock_tree_built, so that port budgets count from the registers' mean arrival.
proc load_corners {name {tree_built 1}} {
  global work_dir macro_lib sdc_file platform_dir
  define_corners slow fast
  foreach {corner_name library_corner} {slow SS fast FF} {
    foreach lib [lib_files $library_corner] {
      read_liberty -corner $corner_name $lib
    }
    read_liberty -corner $corner_name $macro_lib
  }
  read_db $work_dir/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc_strict $sdc_file
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform_dir/setRC.tcl
}

# Hold scan_en low, so that setup repair sees only the functional mode.
# Hold repair sees both modes, since shift runs on the same edges.
set functional 0
proc functional_mode {on} {
  if {$on && !$::functional} {
    set_case_analysis 0 [get_ports scan_en]
  } elseif {!$on && $::functional} {
    unset_case_analysis [get_ports scan_en]
  }
  set ::functional $on
}

# Swap the cells of every functional path under the margin at SS from LVT to SLVT.
# Only cells on failing paths change flavour, ahead of hold repair, since a faster launch takes hold margin.
proc swap_failing_to_slvt {margin} {
  functional_mode 1
  set swapped 0
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -quiet -of_objects $pin]
      if {![llength $inst]} {
        continue
      }
      set master [get_property $inst ref_name]
      if {![string match *_ASAP7_75t_L $master] || [string match ICG* $master]} {
        continue
      }
      set faster [string range $master 0 end-1]SL
      if {![llength [get_lib_cells -quiet */$faster]]} {
        continue
      }
      replace_cell $inst $faster
      incr swapped
    }
  }
  functional_mode 0
  puts "slvt swap: [llength $paths] endpoints under $margin ps, $swapped cells swapped"
  return $swapped
}

# Count the cells of each flavour, with the spares apart
proc report_flavours {label} {
  set counts [dict create L 0 SL 0]
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      incr spares
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "%s: %d cells, SLVT %d (%.1f%%), spares %d" $label $total [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / $total}] $spares]
}

# Print setup and hold at both corners
# Setup is read in the functional mode, hold with scan_en free.
proc report_corners {label} {
  foreach corner {slow fast} {
    functional_mode 1
    set setup [list [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
    functional_mode 0
    puts [format "%s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label $corner {*}$setup \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Save a stage for this flow and as DEF for other tools
proc save_stage {name} {
  global work_dir
  write_db $work_dir/$name.odb
  write_def $work_dir/$name.def
  puts "saved $work_dir/$name.odb"
}

proc macro_instances {} {
  global macro_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Scan flop swap

source $::env(FLOW_DIR)/libraries.tcl
load_stage 5_grid

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap every flop but the reset synchronizer for its scan twin
# The synchronizer stages stay plain flops outside the chains, so that no chain
# shifts through the asynchronous reset input.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[string match "*reset_sync*" $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan: swapped $swapped flops, kept [llength $kept] outside the chains"
foreach name $kept {
  puts "scan: kept $name"
}

# Report flops without a scan twin
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name] && ![string match "*reset_sync*" [$inst getName]]} {
    puts "scan: [$inst getName] ($master_name) has no scan twin"
  }
}

save_stage 6_scan

# Global placement

source $::env(FLOW_DIR)/libraries.tcl
load_stage 6_scan

set_routing_layers -signal M2-M7 -clock M4-M7

# Fence the top's registers by the data flow
# Only registers keep their module's name in the flat netlist, and a region keeps every other cell
# out, so each region holds one group of registers at half density and their logic gathers around it.
if {[llength $placement_regions] > 0} {
  set block [ord::get_db_block]
  set region_density 0.5
  set site_width 0.054
  set row_height 0.27

  # Collect the instances whose names start with any of the prefixes
  proc instances_of {prefixes} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
          lappend found $inst
          break
        }
      }
    }
    return $found
  }

  # Sum the cells' area with the placement padding of one site each side
  proc cell_area {insts} {
    global site_width
    set area 0.0
    foreach inst $insts {
      set master [$inst getMaster]
      set width [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * $site_width}]
      set area [expr {$area + $width * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
  }

  # Fence instances into a box given in um
  proc fence {name insts left bottom right top} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
      $group addInst $inst
    }
    puts [format "global: region %-22s %4d cells, %.2f to %.2f by %.2f to %.2f um" \
      $name [llength $insts] $left $right $bottom $top]
  }

  # Find the spine between the bank columns
  set west_edge 0
  set east_edge [ord::dbu_to_microns [[$block getDieArea] xMax]]
  foreach inst [instances_of u_bank] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set west_edge [expr {max($west_edge, [ord::dbu_to_microns [$box xMax]])}]
    } else {
      set east_edge [expr {min($east_edge, [ord::dbu_to_microns [$box xMin]])}]
    }
  }

  # Put each bank's link registers beside the lower half of its pin edge, which holds the request pins,
  # and its response buffer beside the upper half, which holds the response pins
  # A strip's width follows from its registers' area over half the bank's height.
  # The rows stop a halo and an end cap short of each bank.
  set bank_keep_out 1.08
  set strip_widths {}
  for {set bank 0} {$bank < 8} {incr bank} {
    set inst [$block findInst u_bank$bank]
    set box [$inst getBBox]
    set bank_bottom [ord::dbu_to_microns [$box yMin]]
    set bank_top [ord::dbu_to_microns [$box yMax]]
    set clock_box [[$inst findITerm fab_clk] getBBox]
    set middle [ord::dbu_to_microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
    set middle [expr {round($middle / $row_height) * $row_height}]
    foreach {kind low high prefix} [list link $bank_bottom $middle "g_bank\[$bank\].u_bank_arbiter." \
        response $middle $bank_top "g_response\[$bank\].u_response_buffer."] {
      if {$kind ni $placement_regions} {
        continue
      }
      set members [instances_of [list $prefix]]
      # Leave the response buffer's read side out: its count and read select take the port's rspP_ready
      # through the output arbiter, whose registers stand at the south end. Fenced beside banks 6 and 7
      # they were the top's worst paths at 1.000 ns (run 25f).
      if {$kind eq "response"} {
        set kept {}
        foreach member $members {
          if {![regexp {\.(count|read_select)\[} [string map {\\ {}} [$member getName]]]} {
            lappend kept $member
          }
        }
        set members $kept
      }
      set width [expr {[cell_area $members] / ($high - $low) / $region_density}]
      set width [expr {ceil($width / $site_width) * $site_width}]
      dict set strip_widths $bank $kind [expr {$bank_keep_out + $width}]
      if {[$inst getOrient] eq "MY"} {
        set left [expr {$west_edge + $bank_keep_out}]
        fence ${kind}_$bank $members $left $low [expr {$left + $width}] $high
      } else {
        set right [expr {$east_edge - $bank_keep_out}]
        fence ${kind}_$bank $members [expr {$right - $width}] $low $right $high
      }
    }
  }
  set side 0.0
  foreach bank {0 1} {
    if {[dict exists $strip_widths $bank]} {
      set side [tcl::mathfunc::max $side {*}[dict values [dict get $strip_widths $bank]]]
    }
  }

  # Put the port buffers and output registers at the south end, clear of the pins' first rows
  # The rows between the pins and the region hold the port buffers that the tree stage adds.
  set core [$block getCoreArea]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set core_top [ord::dbu_to_microns [$core yMax]]
  set left [expr {$west_edge + $side}]
  set right [expr {$east_edge - $side}]
  set bottom [expr {$core_bottom + 16 * $row_height}]
  if {"ports" in $placement_regions} {
    set members [instances_of {g_port g_output}]
    set height [expr {ceil([cell_area $members] / ($right - $left) / $region_density / $row_height) * $row_height}]
    fence ports $members $left $bottom $right [expr {$bottom + $height}]
  }

  # Put the response side's port registers at the south end: the output registers, and each response
  # buffer's read select, which takes rspP_ready through the output arbiter
  # Left free, the output registers stood at the middle of the spine, between the eight response buffers
  # that feed them, and rspP_ready ran 145 um north to them and on to the counts (run 26). The counts
  # also take the bank's rsp_valid, so they are left free between the two: fenced here as well, bank 7's
  # response share grew to 619.4 ps against its 560 ps budget (run 28).
  if {"outputs" in $placement_regions} {
    set members [instances_of {g_output}]
    foreach member [instances_of {g_response}] {
      if {[regexp {\.read_select\[} [string map {\\ {}} [$member getName]]]} {
        lappend members $member
      }
    }
    set height [expr {ceil([cell_area $members] / ($right - $left) / $region_density / $row_height) * $row_height}]
    fence outputs $members $left $bottom $right [expr {$bottom + $height}]
  }

  # Stand each port's registers in columns above its own pins, in the order of the pins
  # Head and tail registers of a bit sit beside each other over the bit's pin, and the port's output
  # registers stand above them, each column holding consecutive pins, at half density.
  # The registers are placed FIRM before global placement, so their logic gathers between them and the
  # pins.
  if {"port_columns" in $placement_regions} {
    # Tier 0 holds the port registers and tier 1 the output registers
    if {![info exists port_column_tiers]} {
      set port_column_tiers {0 1}
    }
    set pitch [expr {2 * 1.35}]
    set pitch [expr {ceil($pitch / $site_width) * $site_width}]
    set port_bottom [expr {$core_bottom + 16 * $row_height}]
    set slice [expr {($right - $left) / 4.0}]
    set row_orient [dict create]
    foreach row [$block getRows] {
      dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set site_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
    set site_dbu [ord::microns_to_dbu $site_width]
    for {set port 0} {$port < 4} {incr port} {
      # Key each register by the position of the pin that it serves
      set pin_x [dict create]
      foreach bterm [$block getBTerms] {
        if {[regexp "^(req|rsp)${port}_(\\w+)(\\\[\\d+\\\])?$" [$bterm getName] -> side_name field bit]} {
          set box [$bterm getBBox]
          dict set pin_x "${side_name}_$field$bit" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      }
      set keyed {}
      foreach inst [instances_of [list "g_port\[$port\].u_port_buffer." "g_output\[$port\].u_output_arbiter."]] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
          continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set key [expr {$left + ($port + 0.5) * $slice}]
        set tier 0
        if {[regexp {\.(head|tail)_(header|operand)(\[\d+\])} $name -> stage field bit] && [dict exists $pin_x req_$field$bit]} {
          set key [dict get $pin_x req_$field$bit]
        } elseif {[regexp {\.rsp_payload(\[\d+\])} $name -> bit] && [dict exists $pin_x rsp_payload$bit]} {
          set key [dict get $pin_x rsp_payload$bit]
          set tier 1
        } elseif {[string match *u_output_arbiter* $name]} {
          set tier 1
        }
        lappend keyed [list $inst $tier $key $name]
      }
      set keyed [lsort -index 3 $keyed]
      set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]

      # Fill columns across the port's slice, the output registers' tier above the port registers'
      set columns [expr {int($slice / $pitch)}]
      set slice_left [expr {$left + $port * $slice}]
      set y $port_bottom
      foreach tier $port_column_tiers {
        set members [lsearch -all -inline -index 1 -integer $keyed $tier]
        set rows [expr {int(ceil([llength $members] / double($columns)))}]
        set index 0
        foreach item $members {
          set column [expr {$index / $rows}]
          set row [expr {$index % $rows}]
          set inst [lindex $item 0]
          set inst_x [ord::microns_to_dbu [expr {$slice_left + $column * $pitch}]]
          set inst_x [expr {$site_origin + round(($inst_x - $site_origin) / double($site_dbu)) * $site_dbu}]
          set inst_y [ord::microns_to_dbu [expr {$y + $row * $row_height}]]
          $inst setOrient [dict get $row_orient $inst_y]
          $inst setLocation $inst_x $inst_y
          $inst setPlacementStatus FIRM
          incr index
        }
        set y [expr {$y + $rows * $row_height}]
      }
      puts [format "global: port %d, %d registers in %d columns from %.2f um, up to y %.2f um" \
        $port [llength $keyed] $columns $slice_left $y]
    }
  }

  # Put the AHB slave at the north end
  if {"ahb" in $placement_regions} {
    set members [instances_of u_ahb_slave]
    set height [expr {ceil([cell_area $members] / ($right - $left) / $region_density / $row_height) * $row_height}]
    fence ahb $members $left [expr {$core_top - 4 * $row_height - $height}] $right [expr {$core_top - 4 * $row_height}]
  }
}

# Place the top's cells
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# Free the port registers' columns, so that legalization moves them off the taps that they cover
if {"port_columns" in $placement_regions} {
  foreach inst [instances_of {g_port g_output}] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Stitch the chains by location
source $::env(FLOW_DIR)/stitch.tcl

save_stage 7_global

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

  # Put the AHB slave at the north end
  if {"ahb" in $placement_regions} {
    set members [instances_of u_ahb_slave]
    set height [expr {ceil([cell_area $members] / ($right - $left) / $region_density / $row_height) * $row_height}]
    fence ahb $members $left [expr {$core_top - 4 * $row_height - $height}] $right [expr {$core_top - 4 * $row_height}]
  }
}

# Place the top's cells
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# Stitch the chains by location
source $::env(FLOW_DIR)/stitch.tcl

save_stage 7_global

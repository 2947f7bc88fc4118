# Cells, rows and wires at the south end of the spine

set band_top $::env(SOUTH_END_HEIGHT)
read_db $::env(SOUTH_END_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Find the spine between the bank columns
set west 0.0
set east [um [[$block getDieArea] xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "amu_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set west [expr {max($west, [um [$box xMax]])}]
  } else {
    set east [expr {min($east, [um [$box xMin]])}]
  }
}
puts [format "south-end: spine from x %.1f to %.1f um, band up to y %.1f um" $west $east $band_top]

# Measure the rows in the band
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {max([um [$box xMin]], $west)}]
  set x1 [expr {min([um [$box xMax]], $east)}]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  if {$x1 > $x0 && $y1 <= $band_top} {
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
}

# Sort the cells in the band, and the port and output registers wherever they stand
proc group_of {name master} {
  set register [regexp {^(SDF|DFF)} $master]
  if {[regexp {^g_port\[\d\]\.u_port_buffer\.} $name]} {
    return [expr {$register ? "port registers" : "port logic"}]
  } elseif {[regexp {^g_output\[\d\]\.} $name]} {
    return [expr {$register ? "output registers" : "output logic"}]
  } elseif {[regexp {^(input|output)\d+$|^(input|output)_} $name]} {
    return "port buffers"
  } elseif {[regexp {^(TAP|PHY_EDGE|FILLER)} $master]} {
    return "taps"
  } elseif {[regexp {^g_bank\[\d\]\.} $name]} {
    return "crossbar and links"
  } elseif {[regexp {^g_response\[\d\]\.} $name]} {
    return "response buffers"
  }
  return "other"
}
set inside [dict create]
set everywhere [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "amu_bank"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set group [group_of $name [$master getName]]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  lassign [$inst getLocation] x y
  dict incr everywhere $group
  if {[um $x] >= $west && [um $x] < $east && [um $y] < $band_top} {
    dict set inside $group [expr {[dict exists $inside $group] ? [dict get $inside $group] + $area : $area}]
  }
}
set used 0.0
foreach group [lsort [dict keys $inside]] {
  set area [dict get $inside $group]
  set used [expr {$used + $area}]
  puts [format "south-end: %-20s %8.1f um2 in the band (%d cells in the design)" $group $area [dict get $everywhere $group]]
}
puts [format "south-end: rows %.1f um2, cells %.1f um2, %.1f%% used" $row_area $used [expr {100.0 * $used / $row_area}]]

# Count the nets that leave the band northward, by what they join
set crossing [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set south 0
  set north 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {[um $y] < $band_top} {
      incr south
    } else {
      incr north
    }
  }
  foreach bterm [$net getBTerms] {
    incr south
  }
  if {$south && $north} {
    regsub {\[\d+\].*$} [string map {\\ {}} [$net getName]] {} base
    dict incr crossing [expr {[regexp {^(g_port|req|g_bank)} $base] ? "request side" : ([regexp {^(g_output|g_response|rsp)} $base] ? "response side" : "other")}]
  }
}
dict for {side count} $crossing {
  puts [format "south-end: %5d nets cross the band's north edge, %s" $count $side]
}

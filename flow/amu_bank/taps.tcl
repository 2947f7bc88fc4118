# Well taps

source [file join [file dirname [info script]] settings.tcl]
load_stage 4_pins

# Insert taps and end caps, cutting rows around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set limit [expr {round($tap_distance * $dbu)}]
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]

# Collect the taps of each row by its height
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps $y [expr {$x + $tap_width / 2}]
  }
}

# Add a tap wherever a stretch of a row lies farther than the limit from one.
# Short rows beside the macros can be left without any.
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [$box xMin]
  set high [$box xMax]
  set y [$box yMin]
  set site_width [[$row getSite] getWidth]
  set here {}
  if {[dict exists $taps $y]} {
    foreach x [dict get $taps $y] {
      if {$x >= $low && $x <= $high} {
        lappend here $x
      }
    }
  }
  set here [lsort -integer $here]
  set points [concat [list [expr {$low - $limit}]] $here [list [expr {$high + $limit}]]]
  set previous [lindex $points 0]
  foreach x [lrange $points 1 end] {
    set from [expr {max($previous + $limit, $low)}]
    set to [expr {min($x - $limit, $high)}]
    if {$to >= $from || ($previous < $low && $x > $high)} {
      set spot [expr {($from + $to) / 2 - $tap_width / 2}]
      set spot [expr {$low + (($spot - $low) / $site_width) * $site_width}]
      set spot [expr {max($low, min($spot, $high - $tap_width))}]
      set name "TAP_EXTRA_$added"
      set inst [odb::dbInst_create $block $tap $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $spot $y
      $inst setPlacementStatus LOCKED
      incr added
    }
    set previous $x
  }
}
puts "taps: [llength [dict keys $taps]] rows with taps from tapcell, $added taps added"

save_stage 5_taps

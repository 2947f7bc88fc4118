# Top abstract

set_thread_count 4
read_db $::env(FINAL_DIR)/amu_top.odb

# Write the abstract for the chip
# Signal layers are blocked whole. M8 and M9 carry only the supply straps, which are pins.
set abstract $::env(VIEW_DIR)/amu_top.lef
file mkdir $::env(VIEW_DIR)
write_abstract_lef -bloat_occupied_layers $abstract

# Keep the obstructions on M1 to M7 alone
# M8 and M9 hold only the supply straps, which are pins, and the implant layers are not for the chip's router.
set input [open $abstract]
set lines [split [read $input] \n]
close $input
set edited {}
set in_obstruction 0
set layer ""
set dropped 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {![regexp {^M[1-7]$} $layer]} {
      incr dropped
      continue
    }
  } elseif {$in_obstruction && ![regexp {^M[1-7]$} $layer]} {
    incr dropped
    continue
  }
  lappend edited $line
}
set output [open $abstract w]
puts -nonewline $output [join $edited \n]
close $output

set block [ord::get_db_block]
set die [$block getDieArea]
puts [format "abstract: amu_top %.3f x %.3f um, %d pins, %d obstruction lines off M1 to M7 dropped, written to %s" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [llength [$block getBTerms]] $dropped $abstract]

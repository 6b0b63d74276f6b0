# ============================================================================
# abstract.tcl
# Hand-off abstract clipped to the block's outline
# ============================================================================

# The abstract bloats every layer's obstruction to the bounding box of all
# shapes. A pin that reached past an edge once carried the obstruction over
# the other pins of that edge, and the router above found no access to them
# (DRT-0073). The obstructions are clipped to the outline, and the pins keep
# their full shapes.
proc write_clipped_abstract {lef_file} {
  write_abstract_lef -bloat_occupied_layers $lef_file

  set die [[ord::get_db_block] getDieArea]
  lassign [list [micron [$die xMin]] [micron [$die yMin]] [micron [$die xMax]] [micron [$die yMax]]] \
    die_x0 die_y0 die_x1 die_y1
  set file [open $lef_file]
  set lines [split [read $file] "\n"]
  close $file
  set in_obstruction 0
  set clipped {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set line [format "%sRECT  %s %s %s %s ;" $indent [expr {max($x0, $die_x0)}] [expr {max($y0, $die_y0)}] \
                  [expr {min($x1, $die_x1)}] [expr {min($y1, $die_y1)}]]
    }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    lappend clipped $line
  }
  set file [open $lef_file w]
  puts -nonewline $file [join $clipped "\n"]
  close $file
  return $clipped
}

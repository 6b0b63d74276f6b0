# ============================================================================
# partition_eco_check.tcl
# The detailed router's own check of a spliced ECO route
# ============================================================================

# In the routing rounds every untouched net is special wiring, and the
# router does not keep the corner-to-corner spacing rule of M2 and M3
# against special wiring. With the round's nets spliced back among the
# held ones, all of them ordinary nets again, the router's checker judges
# every rule between them; the nets that its markers name are routed again
# in the next round (flow/scripts/eco_held_route.sh).
#
# Over the whole partition at once the checker took more than 47 GB and
# was stopped by the kernel, so it runs box by box. The boxes overlap by a
# margin, and each keeps only the markers whose centre lies in its own
# share of the die, since a box's edge cuts shapes and can show markers
# that the neighbouring box does not.
#
# The checker also reports markers along the edges of its own tiles, seven
# global-routing cells wide from the die's origin, among nets that the
# router left clean: on the rebuilt partition's spliced routing, 800 of 907
# markers lay within 0.05 um of those lines, and the 107 others were all
# corner spacing between a routed net and a held one (run
# partition_eco_9). Markers within 0.05 um of a tile line are left out; a
# true marker there would be missed, which the sign-off's own routing
# check still judges.
source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries
read_def $build_dir/$::env(ECO_STAGE)_candidate.def
set_flow_environment

set check_columns 8
set check_rows    4
set check_margin  [dbu 1.0]

set die [[ord::get_db_block] getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set width  [expr {double([$die xMax] - $x0) / $check_columns}]
set height [expr {double([$die yMax] - $y0) / $check_rows}]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set grid_x [[[ord::get_db_block] getGCellGrid] getGridX]
set tile [expr {7.0 * ([lindex $grid_x 1] - [lindex $grid_x 0]) / $micron}]
set tile_margin 0.05
proc near_tile_line {value} {
  global tile tile_margin
  set offset [expr {fmod($value, $tile)}]
  return [expr {min($offset, $tile - $offset) < $tile_margin}]
}
set kept {}
set read 0
set tile_edge 0
for {set column 0} {$column < $check_columns} {incr column} {
  for {set row 0} {$row < $check_rows} {incr row} {
    set left   [expr {round($x0 + $column * $width)}]
    set right  [expr {round($x0 + ($column + 1) * $width)}]
    set bottom [expr {round($y0 + $row * $height)}]
    set top    [expr {round($y0 + ($row + 1) * $height)}]
    set box_file $build_dir/reports/$::env(ROUND)_check_box.rpt
    file delete -force $box_file
    drt::check_drc -output_file $box_file \
      -box [list [expr {$left - $check_margin}] [expr {$bottom - $check_margin}] \
                 [expr {$right + $check_margin}] [expr {$top + $check_margin}]]
    if {![file exists $box_file]} { error "eco check: no report for the box at $left $bottom" }
    set handle [open $box_file]
    set text [read $handle]
    close $handle
    foreach block [regexp -all -inline {violation type:[^\n]*\n(?:[ \t][^\n]*\n)*} $text] {
      incr read
      if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $block - ax ay bx by]} {
        error "eco check: marker without a box: $block"
      }
      set cx [expr {($ax + $bx) / 2.0 * $micron}]
      set cy [expr {($ay + $by) / 2.0 * $micron}]
      if {!($cx >= $left && $cx < $right && $cy >= $bottom && $cy < $top)} continue
      if {[near_tile_line $ax] || [near_tile_line $bx] || [near_tile_line $ay] || [near_tile_line $by]} {
        incr tile_edge
        continue
      }
      append kept $block
    }
  }
}
set handle [open $build_dir/reports/$::env(ROUND)_check.rpt w]
puts -nonewline $handle $kept
close $handle
puts "eco check: $read markers read in [expr {$check_columns * $check_rows}] boxes, $tile_edge of them in\
      their own share along the checker's tile lines ([format %.2f $tile] um) left out,\
      [regexp -all {violation type:} $kept] kept"

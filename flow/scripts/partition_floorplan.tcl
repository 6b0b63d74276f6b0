# ============================================================================
# partition_floorplan.tcl
# Partition outline, bank macros, pins and taps
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries
read_verilog $build_dir/1_synth.v
link_design $design_name
read_sdc $flow_dir/constraints/$design_name.func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Netlist clean-up
# ============================================================================

# ABC's buffers are placed blind; repair_design rebuilds what the layout needs.
remove_buffers
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# ============================================================================
# Outline
# ============================================================================

set scan_cell  [$db findMaster $scan_master]
set row_height [micron [$scan_cell getHeight]]
set scan_area  [expr {[micron [$scan_cell getWidth]] * $row_height}]
set cell_area  0.0
set macro_area 0.0
set flop_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flop_count
    incr cell_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# The height is a whole number of rows inside the margins, and the width
# follows from the aspect ratio, so the outline stays exactly 2:1.
set outline    [expr {($cell_area + $macro_area) / $utilization}]
set rows       [expr {round((sqrt($outline / $aspect_ratio) - 2 * $core_margin) / $row_height)}]
set die_height [expr {2 * $core_margin + $rows * $row_height}]
set die_width  [expr {$aspect_ratio * $die_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_flow_environment

set core        [$block getCoreArea]
set core_left   [micron [$core xMin]]
set core_bottom [micron [$core yMin]]
set core_right  [micron [$core xMax]]
set core_top    [micron [$core yMax]]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

puts [format "floorplan: %d cells (%d flops), cells %.1f um2 with scan flops, macros %.1f um2" \
        $cell_count $flop_count $cell_area $macro_area]
puts [format "floorplan: outline %.3f x %.3f um, utilization %.2f%% at the outline" \
        $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($die_width * $die_height)}]]

# ============================================================================
# Banks
# ============================================================================

# Each bank instance holds one line macro and two tag macros. The banks are
# ordered by the index in their instance path.
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeregfile_* $master]} continue
  if {![regexp {^(.*)\.(u_[a-z_]+)\.u_macro$} [$inst getName] -> bank wrapper]} {
    error "macro [$inst getName] is not inside a bank wrapper"
  }
  dict set banks $bank $wrapper $inst
}
set bank_order [lsort -dictionary [dict keys $banks]]
if {[llength $bank_order] != 4} {
  error "expected 4 banks, found [llength $bank_order]: $bank_order"
}

set tag_width    [micron [[$db findMaster fakeregfile_32x46] getWidth]]
set tag_height   [micron [[$db findMaster fakeregfile_32x46] getHeight]]
set line_width   [micron [[$db findMaster fakeregfile_128x64] getWidth]]
set line_height  [micron [[$db findMaster fakeregfile_128x64] getHeight]]
set bank_width   [expr {$tag_width + $line_width}]

# Banks fill the east part of the core. Two stacked banks need the full
# height, else, or where the settings ask, all four stand in one row along
# the south edge.
set bank_left    [expr {$core_left + $front_fraction * $core_width}]
set bank_region  [expr {$core_right - $bank_left}]
if {$banks_stacked && $core_height >= $stacked_height} {
  set columns 2
  set bank_slots {{0 north} {0 south} {1 north} {1 south}}
} else {
  set columns 4
  set bank_slots {{0 south} {1 south} {2 south} {3 south}}
}
set column_pitch [expr {$bank_region / $columns}]
puts "floorplan: core height [format %.2f $core_height] um, banks in $columns columns"

proc place_bank_macro {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

set bank_boxes {}
foreach bank $bank_order slot $bank_slots {
  lassign $slot column edge
  set left [expr {$bank_left + $column * $column_pitch + ($column_pitch - $bank_width) / 2}]
  set left [expr {$core_left + round(($left - $core_left) / 0.054) * 0.054}]

  # The macro pins stand on the 48 nm M4 tracks, so a bank sits less than
  # one track from the core edge.
  if {$edge eq "north"} {
    set bottom [expr {floor(($core_top - $line_height) / 0.048 + 1e-6) * 0.048}]
  } else {
    set bottom [expr {ceil($core_bottom / 0.048 - 1e-6) * 0.048}]
  }

  # Tag macros face west into the decide logic, the mirrored line macro east
  place_bank_macro [dict get $banks $bank u_tag_low]  $left [expr {$bottom + $tag_height}] R0
  place_bank_macro [dict get $banks $bank u_tag_high] $left $bottom R0
  place_bank_macro [dict get $banks $bank u_line] [expr {$left + $tag_width}] $bottom MY
  lappend bank_boxes [list $bank $left $bottom [expr {$left + $bank_width}] [expr {$bottom + $line_height}]]
  puts [format "floorplan: %-24s at %.3f %.3f (%s)" $bank $left $bottom $edge]
}

# ============================================================================
# Rows and taps
# ============================================================================

# The rows are cut around each bank by the halo, and a placement blockage
# over the same area keeps the global placer out of it.
foreach box $bank_boxes {
  lassign $box bank left bottom right top
  odb::dbBlockage_create $block \
    [dbu [expr {$left - $macro_halo}]] [dbu [expr {$bottom - $macro_halo}]] \
    [dbu [expr {$right + $macro_halo}]] [dbu [expr {$top + $macro_halo}]]
}

tapcell \
  -distance       $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ============================================================================
# Pins
# ============================================================================

source $flow_dir/scripts/partition_pins.tcl

save_stage 2_floorplan

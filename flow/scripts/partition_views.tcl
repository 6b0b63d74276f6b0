# ============================================================================
# partition_views.tcl
# Partition abstract and timing model of one corner
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set corner    $::env(CORNER)
set views_dir $build_dir/views
set stage     [expr {[info exists ::env(SOURCE_STAGE)] ? $::env(SOURCE_STAGE) : "6_final"}]

# ============================================================================
# Libraries of one corner
# ============================================================================

# One corner a session, since with several loaded every model takes the
# slow corner's clock-to-output.
define_corners $corner
foreach vt $vt_flavors {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz
                 OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT_$corner] $group]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}

read_db $build_dir/$stage.odb
read_spef $build_dir/$stage.spef

# ============================================================================
# Constraints
# ============================================================================

# The SDC copy has no driving cell, which the model would count into every
# arc from the clock port. The scan enable is free, so that the model keeps
# both the functional and the shift arcs.
set ::clock_tree_built 1
read_sdc $views_dir/$design_name.views.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $views_dir/${design_name}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef

  # The abstract bloats every layer's obstruction to the bounding box of
  # all shapes. With a clock pin half outside the north edge, as in the
  # signed-off database, the other north-edge pins lay inside the
  # obstruction and the top's router found no access to them (DRT-0073).
  # The obstructions are clipped to the outline, and the pins keep their
  # full shapes.
  set die [[ord::get_db_block] getDieArea]
  lassign [list [micron [$die xMin]] [micron [$die yMin]] [micron [$die xMax]] [micron [$die yMax]]] \
    die_x0 die_y0 die_x1 die_y1
  set file [open $views_dir/$design_name.lef]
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
  set file [open $views_dir/$design_name.lef w]
  puts -nonewline $file [join $clipped "\n"]
  close $file

  # The global router also blocks the layer above any obstruction, so the
  # M6 obstruction closed M7 over the whole partition and left the top's
  # buses no way north. The top's own flow reads a copy without it and
  # obstructs M6 over each partition in its own database instead.
  set routing_copy {}
  set in_obstruction 0
  set skip 0
  foreach line $clipped {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    if {$skip} { set skip 0; continue }
    if {$in_obstruction && [regexp {^\s*LAYER M6 ;} $line]} { set skip 1; continue }
    lappend routing_copy $line
  }
  set file [open $views_dir/$design_name.route.lef w]
  puts -nonewline $file [join $routing_copy "\n"]
  close $file
}

# ============================================================================
# partition_views.tcl
# Partition abstract and timing model of one corner
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/abstract.tcl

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

# The core reset's hold check, which the functional constraints drop, is
# kept in the view: the top times it in shift mode, where the partition's
# own shift constraints time it too.
unset_path_exceptions -hold -from [get_ports core_rst_n]

# The clock transition at the partition's clock pin, in ps, late and early,
# that the top delivers. Over the eight partitions' pins of the signed-off
# top (run sfb_top_release's parasitics) the late transition reached 83.9
# at SS, 54.7 at TT and 39.8 at FF, and the early one fell to 60.7, 42.8
# and 33.4. The view is written at the late figure. Written at an ideal
# edge, it had req_valid's hold need at FF 9.9 ps short of the one at a
# 39 ps transition (probe run partition_view_derate_probe).
set clock_transition [dict get {SS {85 60} TT {55 42} FF {40 33}} $corner]
lassign $clock_transition clock_transition_late clock_transition_early
set_input_transition $clock_transition_late [get_ports core_clk]

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $views_dir/${design_name}_$corner.lib

# ============================================================================
# Derates folded into the setup and hold checks
# ============================================================================

# write_timing_model leaves out the SDC's derates (5% on cells and wires,
# 10% on the register files), so a pin's setup and hold need in the view
# was the underated one: req_valid needed 109.9 ps of hold at FF in the view
# and 123.3 ps in the derated partition (probe run
# partition_view_derate_probe). The top applies its own derates to the
# view's arcs from the clock to the outputs, but not to its checks. Each
# input's check therefore gets, per edge, the difference between the worst
# slack from that input without the derates (at the late clock transition,
# as written) and with them (clock transition late for hold and early for
# setup), both from a zero input delay on the ideal clock edge.

set data_inputs  [all_inputs -no_clocks]
set data_outputs [all_outputs]
set_input_delay  -clock core_clk 0 $data_inputs
set_output_delay -clock core_clk 0 $data_outputs
set_clock_uncertainty 0 [get_clocks core_clk]

# Worst slack from each input by edge and side, ps; an input with no path
# gets no entry
proc input_slacks {} {
  set slacks {}
  foreach port $::data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {min max} {
        set paths [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1]
        if {![llength $paths]} continue
        dict set slacks $name $edge $side [get_property [lindex $paths 0] slack]
      }
    }
  }
  return $slacks
}

# Earliest arrival at each output, ps: the hold slack against a zero output
# delay on the ideal edge, with the clock's uncertainty set to zero
proc output_arrivals {} {
  set arrivals {}
  foreach port $::data_outputs {
    set name [get_full_name $port]
    set early [find_timing_paths -to $port -path_delay min -group_path_count 1]
    if {![llength $early]} continue
    dict set arrivals $name [get_property [lindex $early 0] slack]
  }
  return $arrivals
}

set_input_transition -max $clock_transition_late  [get_ports core_clk]
set_input_transition -min $clock_transition_early [get_ports core_clk]
set derated_slacks   [input_slacks]
set derated_arrivals [output_arrivals]

foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late  1.0 $kind
}
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */fakeregfile_*]
set_input_transition $clock_transition_late [get_ports core_clk]
set underated_slacks   [input_slacks]
set underated_arrivals [output_arrivals]

# Offsets by pin, edge and check type
set offsets {}
dict for {name edges} $derated_slacks {
  dict for {edge sides} $edges {
    dict for {side slack} $sides {
      if {![dict exists $underated_slacks $name $edge $side]} continue
      set type [expr {$side eq "min" ? "hold_rising" : "setup_rising"}]
      dict set offsets $name $type $edge \
        [expr {[dict get $underated_slacks $name $edge $side] - $slack}]
    }
  }
}

# The view's constraint groups get their offsets: within pin("NAME"), a
# timing() group's timing_type names the check, and its rise_constraint and
# fall_constraint values move by the edge's offset.
set file [open $views_dir/${design_name}_$corner.lib]
set lines [split [read $file] "\n"]
close $file
set folded {}
set pin ""
set type ""
set edge ""
set changed 0
set largest {0 ""}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} { set type "" }
  if {[regexp {^\s*timing\(\)} $line]} { set type "" }
  regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
  if {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {}
  if {$type in {hold_rising setup_rising} && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    if {![dict exists $offsets $pin $type $edge]} {
      error "views: no $edge $type offset for pin $pin, which has the check in the view"
    }
    set offset [dict get $offsets $pin $type $edge]
    set numbers [join [lmap value [split $numbers ","] {format %.5f [expr {[string trim $value] + $offset}]}] ", "]
    set line "$head$numbers$tail"
    incr changed
    if {abs($offset) > abs([lindex $largest 0])} { set largest [list $offset "$pin $type $edge"] }
  }
  lappend folded $line
}
if {!$changed} { error "views: no setup or hold check found in the view to fold the derates into" }
set file [open $views_dir/${design_name}_$corner.lib w]
puts -nonewline $file [join $folded "\n"]
close $file
puts [format "views: derates folded into %d check values at %s; largest offset %.2f ps (%s)" \
        $changed $corner {*}$largest]

# The arcs from the clock to the outputs are written once, at the late
# clock transition and without derates; the top's derates then give their
# late and early delays. Against the derated partition at the early
# transition, the early delay so read is late by the figure below, which
# the top's hold at the partition's outputs does not see.
set worst_output {0 ""}
dict for {name pair} $derated_arrivals {
  if {![dict exists $underated_arrivals $name]} continue
  set seen [expr {0.95 * [dict get $underated_arrivals $name]}]
  set true $pair
  if {$seen - $true > [lindex $worst_output 0]} { set worst_output [list [expr {$seen - $true}] $name] }
}
puts [format "views: outputs' early delay at %s read late by up to %.2f ps (%s)" $corner {*}$worst_output]

if {$corner eq "SS"} {
  set clipped [write_clipped_abstract $views_dir/$design_name.lef]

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

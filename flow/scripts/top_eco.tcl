# ============================================================================
# top_eco.tcl
# Timing ECO on the routed top
# ============================================================================

source $::env(FLOW_DIR)/scripts/top_load.tcl

# The extracted parasitics are read before the SDC, because the port budgets
# take the mean clock arrival of the built tree (as sign-off does).
read_libraries
dict for {corner path} $partition_libs {
  read_liberty -corner $corner [file join $project_build $path]
}
read_db $build_dir/6_final.odb
set_flow_environment
set_wire_rc -clock -layer $::cts_wire_layer
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/$design_name.func.sdc
set block [ord::get_db_block]

# The edits below are timed on the routed wires of the nets that they leave
# alone. The resizer re-estimates the wires after each change, so the
# estimate is set aside while they run, and a changed net keeps its old
# parasitics until the extraction at the end.
rename estimate_parasitics estimate_parasitics_kept
proc estimate_parasitics {args} {}

proc slack_summary {label} {
  set lines {}
  foreach corner {SS FF} {
    foreach side {max min} {
      set worst 1e30
      foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      lappend lines [format "%s %s %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst]
    }
  }
  puts "eco: $label: [join $lines {, }]"
}

# ============================================================================
# Snapshot of the connections
# ============================================================================

# A net is rerouted when one of its pins changed: a cell added, removed,
# resized or moved, or a load moved to another net.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] $x $y]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    dict set nets [$net getName] [net_signature $net]
  }
  return $nets
}

remove_fillers
set before [signal_nets]
slack_summary "routed, before the edit"

# ============================================================================
# Hold buffers on setup paths
# ============================================================================

# Hold repair puts its buffers where one chain serves every load that needs
# it, which can be the shared part of a setup path that had no room for
# them: l2_ready's enable tree, whose ports need hold delay only toward the
# spare's valid bit and address. A hold buffer on a path that misses setup
# at SS is taken out, and the hold that it served is then mended at each
# endpoint's own pin below.
set taken {}
for {set round 1} {$round <= 4} {incr round} {
  set names {}
  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 0 -group_path_count 2000 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {[string match hold* $name] && [string match BUF* [get_property $cell ref_name]]} {
        lappend names $name
      }
    }
  }
  set names [lsort -unique $names]
  if {![llength $names]} break
  remove_buffers {*}$names
  foreach name $names {
    if {[get_cells -quiet $name] eq ""} { lappend taken $name }
  }
}
puts "eco: [llength $taken] hold buffers taken off setup paths"
slack_summary "after taking hold buffers off setup paths"

# ============================================================================
# Setup
# ============================================================================

repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin $setup_margin
slack_summary "after setup repair"

# ============================================================================
# Hold, at each endpoint's own pin
# ============================================================================

# A delay buffer goes in front of each missing endpoint, a round at a time,
# so that no shared part of a path takes delay. An endpoint whose own setup
# would fall below zero gets no more.
set delay_cell [lindex [get_lib_cells */$delay_buffer] 0]
set inserted 0
for {set round 0} {$round < 8} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -scenes FF -slack_max $hold_margin -group_path_count 5000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin slack_max] < 2 * $hold_margin} continue
    lappend pins $pin
  }
  if {![llength $pins]} break
  set placed 0
  foreach pin $pins {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    set name [string map {\\ {} [ _ ] _ . _ $ _ / _} [get_full_name $pin]]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -buffer_name eco_hold_${round}_$name -net_name eco_hold_${round}_${name}_net
    incr inserted
    incr placed
  }
  if {!$placed} break
}
puts "eco: $inserted delay buffers at endpoints"
slack_summary "after hold repair at the endpoints"

rename estimate_parasitics {}
rename estimate_parasitics_kept estimate_parasitics

# ============================================================================
# Placement and routing of the changes
# ============================================================================

puts "eco: [move_into_bands] cells moved off the partitions"
detailed_placement -max_displacement $legal_displacement
check_placement -verbose

set after [signal_nets]
set rerouted 0
dict for {name signature} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

# The whole design is routed globally again, as after the route stage's
# repair, and the detailed router then routes the nets without wires.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.15
set_global_routing_layer_adjustment M7 0.0
set_macro_extension 2
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $build_dir/reports/7_eco_congestion.rpt

detailed_route \
  -droute_end_iter $route_iterations -output_drc $build_dir/reports/7_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 7_eco
write_def     $build_dir/7_eco.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/7_eco.v
write_abstract_lef -bloat_occupied_layers $build_dir/7_eco.lef

# ============================================================================
# Extraction and timing after the edit
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_eco.spef
}
read_sdc $flow_dir/constraints/$design_name.func.sdc
slack_summary "after the edit, extracted"

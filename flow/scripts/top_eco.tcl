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

# The resizer's edits report each changed net to the global router, which
# must therefore be set up first (without it, a pin swap stopped with
# signal 11 in addDirtyNet).
set_top_routing_adjustments
global_route -start_incremental -allow_congestion
slack_summary "routed, before the edit"

# ============================================================================
# Hold buffers on setup paths
# ============================================================================

# Hold repair puts its buffers where one chain serves every load that needs
# it, which can be the shared part of a setup path that had no room for
# them: l2_ready's enable tree, whose ports need hold delay only toward the
# spare's valid bit and address. A hold buffer on a path that misses setup
# at SS is taken out, and the hold repair below, which no longer sees a
# setup miss on that path once setup is repaired, mends the hold again.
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

# Sizing, threshold swaps and pin swaps only: the resizer's rebuffering
# asks the global router for pin positions, which a routed database read
# back has not got (it stopped with signal 11 in makeBufferedNetGroute).
repair_timing -setup -skip_last_gasp -skip_buffer_removal -skip_buffering -skip_gate_cloning \
  -setup_margin $setup_margin
slack_summary "after setup repair"

# ============================================================================
# Hold
# ============================================================================

# The resizer's own hold repair. A loop of insert_buffer at each missing
# endpoint's pin stopped on an STA assertion here, since a changed net
# kept its extracted parasitics.
repair_timing -hold -hold_margin $hold_margin
slack_summary "after hold repair"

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

# The changed nets are routed globally, and the detailed router then routes
# the nets without wires.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/7_eco_congestion.rpt

# The detailed router can stop with DRT-1231 on a pin that lost its access
# point beside a new cell, on a net that the edit did not touch (the first
# trial stopped so on a combining-buffer register's SE pin after ten
# minutes). The wires of each net so named are destroyed and the router
# runs again.
proc access_failures {} {
  set log [open $::build_dir/logs/7_eco.log]
  set text [read $log]
  close $log
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins [string map {\\ {}} $pin]
  }
  return [lsort -unique $pins]
}

set cleared {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -droute_end_iter $route_iterations \
                 -output_drc $build_dir/reports/7_eco_drc.rpt -verbose 1} message]} break
  set pins [access_failures]
  set new_pins [lmap pin $pins {expr {$pin in $cleared ? [continue] : $pin}}]
  if {$attempt >= 4 || ![string match *DRT-1231* $message] || ![llength $new_pins]} {
    error "eco: detailed routing stopped: $message"
  }
  foreach pin $new_pins {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for pin $pin" }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend cleared $pin
  }
  puts "eco: detailed routing stopped on [llength $new_pins] pins without access; their nets are routed again"
}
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

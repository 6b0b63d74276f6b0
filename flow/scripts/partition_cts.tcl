# ============================================================================
# partition_cts.tcl
# Partition clock tree, timing repair and legalization
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/partition_stage.tcl

load_stage 3_place func
set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Clock wires and slew
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and above at 19 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer

# The tree is built for the clock-pin slew limit at the slow corner, so it
# holds at every corner. This bound stays in the session.
set_max_transition $clock_slew_limit -clock_path [get_clocks core_clk]

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder gives macros a tree of their own, which clocks them well
# before the flops. Their clock pins leave the net for the build and join a
# leaf of the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_names} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins held out of the tree"

# ============================================================================
# Tree
# ============================================================================

clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size         $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -buf_list                     $cts_buffers \
  -root_buf                     $cts_root_buffer \
  -repair_clock_nets

# ============================================================================
# Macros onto the register tree
# ============================================================================

# A net is a leaf of the ungated tree when it reaches the clock port through
# tree buffers alone and drives a flop.
proc ungated_leaf {net port} {
  set flop 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK"
              && [string match $::scan_master [[[$iterm getInst] getMaster] getName]]} {
      set flop 1
    }
  }
  if {!$flop || $driver eq ""} { return 0 }
  while {$driver ne ""} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[ungated_leaf $net $clock_pin]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
      }
    }
  }
}
if {![llength $leaves]} {
  error "cts: no leaf of the ungated tree found"
}

# Each macro takes the leaf whose buffer stands nearest its clock pin.
foreach iterm $macro_clock_pins {
  set box  [[$iterm getInst] getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$best getName] [micron $best_distance]]
}

# ============================================================================
# Constraints with the tree
# ============================================================================

# The port budgets count from the mean clock arrival, which the SDC reads
# once the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_max_transition $clock_slew_limit -clock_path [get_clocks core_clk]
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

puts "cts: [slack_line {after the tree}]"
write_db $build_dir/4_cts_tree.odb
if {[info exists ::env(TREE_ONLY)]} { exit }
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp

# The scan enable is freed for hold repair, so that the shift paths into SI
# get their hold buffers too. Its own paths carry the port budget and pass.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
puts "cts: [slack_line {scan enable free, before hold repair}]"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports $scan_enable]

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "cts: [slack_line {after repair}]"
report_stage_summary 4_cts

save_stage 4_cts

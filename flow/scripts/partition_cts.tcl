# ============================================================================
# partition_cts.tcl
# Partition clock tree with the macros on its leaves
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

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
set macro_nets       {}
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
        lappend leaves [list [$iterm getInst] {*}[[$iterm getInst] getLocation]]
      }
    }
  }
}
if {![llength $leaves]} {
  error "cts: no leaf of the ungated tree found"
}

# A macro's two clock pins load a leaf like a hundred flops, so each macro
# gets a buffer of its own beside its pins, fed from the net that feeds the
# nearest leaf buffer. It then sits one buffer below that net, as the flops
# of the leaf do.
set macro_buffer_master [$db findMaster $macro_clock_buffer]
set number 0
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  if {[dict exists $macro_nets $inst]} {
    $iterm connect [dict get $macro_nets $inst]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block $macro_buffer_master "clkbuf_macro_$number"]
  set net    [odb::dbNet_create $block "clknet_macro_$number"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set macro_nets $inst $net
  $iterm connect $net
  puts [format "cts: %s on %s, fed from %s" [$inst getName] [$net getName] [$parent getName]]
  incr number
}

source $flow_dir/scripts/scan_restitch.tcl

detailed_placement
check_placement -verbose

# The constraints are read afresh in the next session, since a second
# read_sdc here would keep the input delays of the ideal clock beside the
# new ones.
save_stage 4_1_cts

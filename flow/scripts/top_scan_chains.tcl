# ============================================================================
# top_scan_chains.tcl
# Top-level scan chains, one per clock, by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Flops by clock
# ============================================================================

# Follow a clock net back through buffers, inverters and clock gates.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $root]} {
    error "scan: [$inst getName] is clocked by '$root', which has no chain"
  }
  dict lappend domains $root $inst
}

# ============================================================================
# Synchronizers
# ============================================================================

# The second stage is the flop whose D the first stage reaches through at
# most three gates (the synchronous clear sits between them).
proc second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {$load eq $inst} continue
        if {[[$load getMaster] getName] eq $::scan_master} {
          if {[[$iterm getMTerm] getName] eq "D"} { return $load }
          continue
        }
        if {[[$load getMaster] getType] ne "CORE"} continue
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return ""
}

set first_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master} continue
  if {![regexp {(^|\.)stage_1(\$|$)} [$inst getName]]} continue
  set second [second_stage $inst]
  if {$second eq ""} {
    error "scan: synchronizer stage [$inst getName] reaches no second stage"
  }
  dict set first_stages $inst $second
}

# ============================================================================
# Order
# ============================================================================

# Each chain runs from south to north in bands of ten rows, alternating in
# direction, since its input stands at the south edge.
set band [dbu 2.7]
set chains {}
dict for {root flops} $domains {
  set keyed {}
  foreach inst $flops {
    if {[dict exists $first_stages $inst]} continue
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $inst]
  }
  set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

  # A first stage goes right ahead of its second stage, so that it feeds
  # nothing else and never ends a chain.
  dict for {first second} $first_stages {
    set at [lsearch -exact $order $second]
    if {$at >= 0} { set order [linsert $order $at $first] }
  }
  dict set chains $root $order
}

# ============================================================================
# Stitch
# ============================================================================

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster $scan_buffer]
set report [open $build_dir/reports/scan_chains.txt w]
dict for {root order} $chains {
  set index    [dict get $scan_chains $root]
  set in_port  [$block findBTerm "$scan_inputs\[$index\]"]
  set out_port [$block findBTerm "$scan_outputs\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: no ports for chain $index"
  }
  set in_net  [$in_port getNet]
  set out_net [$out_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "$scan_inputs\_$index"]
    $in_port connect $in_net
  }

  set previous $in_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the top's scan outputs low. The tie and its buffer go, and
  # a buffer from the last flop drives the port.
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    set input [$driver findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set tie_net [$input getNet]
      odb::dbInst_destroy $driver
      if {[llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    } else {
      odb::dbInst_destroy $driver
    }
  }
  set last   [lindex $order end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [center $last] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report "chain $index: $scan_inputs\[$index\] to $scan_outputs\[$index\], clock $root, [llength $order] flops"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan: chain $index has [llength $order] flops, clock $root"
}
close $report

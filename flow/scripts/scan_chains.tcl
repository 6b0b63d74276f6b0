# ============================================================================
# scan_chains.tcl
# Scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Flops by clock
# ============================================================================

# Follow a net back through buffers, inverters and clock gates to its port.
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
  if {$root eq ""} {
    error "scan: no clock port behind [$inst getName]"
  }
  dict lappend domains $root $inst
}

# ============================================================================
# Synchronizers
# ============================================================================

# A synchronizer's first stage is followed in its chain by its second stage,
# so no chain ends on it and its output reaches no other flop.
proc follower {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set hop 0} {$hop < 3 && $net ne "NULL"} {incr hop} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set name [[$load getMaster] getName]
      if {$name eq $::scan_master && [[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      if {[regexp {^(BUF|INV)} $name]} {
        set next [[$load findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

set first_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master} continue
  if {![regexp {(^|\.)stage_1\$} [$inst getName]]} continue
  set second [follower $inst]
  if {$second eq ""} {
    error "scan: synchronizer stage [$inst getName] drives no second stage"
  }
  dict set first_stages [$inst getName] $second
}

# ============================================================================
# Order
# ============================================================================

# Each domain gets chains in proportion to its flops. A chain covers one
# vertical strip of the core: south along its west half, north along its
# east half, each half in bands of ten rows that alternate in direction.
set flop_total 0
dict for {root flops} $domains { incr flop_total [llength $flops] }
set band [dbu 2.7]

proc band_order {flops band upward} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    set key_x [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $key_x $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set chains {}
set chain_index 0
set domain_roots [lsort [dict keys $domains]]
set remaining_chains $scan_chains
set remaining_flops  $flop_total
foreach root $domain_roots {
  set flops [dict get $domains $root]
  if {$root eq [lindex $domain_roots end]} {
    set count $remaining_chains
  } else {
    set count [expr {max(1, round(double($remaining_chains) * [llength $flops] / $remaining_flops))}]
  }
  incr remaining_chains -$count
  incr remaining_flops -[llength $flops]

  set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [center $inst] 0] $inst}]]
  set size [expr {int(ceil(double([llength $by_x]) / $count))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lmap item [lrange $by_x [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]] {lindex $item 1}]
    set half [expr {[llength $members] / 2}]
    set west [band_order [lrange $members 0 [expr {$half - 1}]] $band 0]
    set east [band_order [lrange $members $half end] $band 1]
    dict set chains $chain_index [concat $west $east]
    incr chain_index
  }
}

# Move each first stage ahead of its second stage.
dict for {first second} $first_stages {
  set first_inst [$block findInst $first]
  dict for {index order} $chains {
    set at [lsearch -exact $order $first_inst]
    if {$at >= 0} { dict set chains $index [lreplace $order $at $at] }
  }
  dict for {index order} $chains {
    set at [lsearch -exact $order $second]
    if {$at >= 0} { dict set chains $index [linsert $order $at $first_inst] }
  }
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
dict for {index order} $chains {
  set in_port  [$block findBTerm "$scan_inputs\[$index\]"]
  set out_port [$block findBTerm "$scan_outputs\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: no ports for chain $index"
  }
  set in_net  [$in_port getNet]
  set out_net [$out_port getNet]

  set previous $in_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the scan outputs low. The tie goes, and a buffer from the
  # last flop drives the port.
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[[$driver getMaster] getName] in {TIELOx1_ASAP7_75t_R BUFx2_ASAP7_75t_R}} {
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [llength [[$other getNet] getITerms]] > 1} {
          set used 1
        }
      }
      if {!$used} { odb::dbInst_destroy $driver }
    }
  }
  set last   [lindex $order end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [center $last] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report "chain $index: $scan_inputs\[$index\] to $scan_outputs\[$index\], [llength $order] flops"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan: chain $index has [llength $order] flops, clock [clock_root [[[lindex $order 0] findITerm CLK] getNet]]"
}
close $report

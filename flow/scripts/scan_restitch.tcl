# ============================================================================
# scan_restitch.tcl
# Scan chains reordered by clock leaf after the tree
# ============================================================================

# Chains are stitched by placement before the tree exists. A link between
# two flops on one leaf net has no skew and needed no hold buffer in the
# first routed partition, while links between leaves carried 5,297 of them.
# Each chain keeps its flops and ports. Its flops are grouped by the leaf
# that clocks them, and the groups follow each other in the order in which
# the chain first reached them, so the chain stays local.

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The flop or port behind a scan input, through buffers
proc scan_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [list port $net] }
    set driver [net_driver $net]
    if {$driver eq ""} { return [list none $net] }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::scan_master} { return [list flop $inst] }
    if {![string match BUF* [[$inst getMaster] getName]]} { return [list none $net] }
    set net [[$inst findITerm A] getNet]
  }
  return [list none NULL]
}

# ============================================================================
# Chains as stitched
# ============================================================================

set flops {}
set next_of {}
set heads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master} continue
  lappend flops $inst
  lassign [scan_source [[$inst findITerm SI] getNet]] kind source
  switch $kind {
    flop    { dict set next_of [$source getName] $inst }
    port    { lappend heads [list [[lindex [$source getBTerms] 0] getName] [[$inst findITerm SI] getNet] $inst] }
    default { error "scan: no chain source behind [$inst getName]" }
  }
}

set chains {}
foreach head [lsort -dictionary -index 0 $heads] {
  lassign $head port head_net inst
  set order {}
  while {1} {
    lappend order $inst
    if {![dict exists $next_of [$inst getName]]} break
    set inst [dict get $next_of [$inst getName]]
  }
  lappend chains [list $port $head_net $order]
}

set stitched 0
foreach chain $chains { incr stitched [llength [lindex $chain 2]] }
if {$stitched != [llength $flops]} {
  error "scan: chains hold $stitched of [llength $flops] scan flops"
}

# ============================================================================
# Order by leaf
# ============================================================================

# A synchronizer's first stage stays just ahead of its second stage, in the
# second stage's group, so that no chain ends on it.
proc leaf_of {inst} {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq ""} { return "" }
  return [[$driver getInst] getName]
}

set links_before 0
set links_after  0
set new_chains {}
foreach chain $chains {
  lassign $chain port head_net order
  set groups {}
  set group_order {}
  set held {}
  set previous_leaf ""
  foreach inst $order {
    set leaf [leaf_of $inst]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr links_before }
    set previous_leaf $leaf
    if {[regexp {(^|\.)stage_1\$} [$inst getName]]} {
      lappend held $inst
      continue
    }
    if {![dict exists $groups $leaf]} { lappend group_order $leaf }
    dict lappend groups $leaf {*}$held $inst
    set held {}
  }
  if {[llength $held]} {
    error "scan: chain from $port ends on a synchronizer first stage"
  }
  set new_order {}
  foreach leaf $group_order {
    lappend new_order {*}[dict get $groups $leaf]
  }
  set previous_leaf ""
  foreach inst $new_order {
    set leaf [leaf_of $inst]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr links_after }
    set previous_leaf $leaf
  }
  lappend new_chains [list $port $head_net $new_order [lindex $order end]]
}

# ============================================================================
# Stitch
# ============================================================================

# Only scan inputs move. Each flop's QN net already carries its functional
# loads, and the old last flop's net keeps the output buffer's place.
foreach chain $new_chains {
  lassign $chain port head_net order old_last
  set out_buffer ""
  foreach iterm [[[$old_last findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match scan_out_buffer_* [[$iterm getInst] getName]]} {
      set out_buffer $iterm
    }
  }
  if {$out_buffer eq ""} {
    error "scan: no output buffer behind the chain from $port"
  }

  set previous $head_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $out_buffer disconnect
  $out_buffer connect $previous
}

# Buffers that fed a scan input and now drive nothing go.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
}

puts "scan: [llength $new_chains] chains restitched by clock leaf, links between leaves $links_before before and $links_after after, $removed unloaded buffers removed"

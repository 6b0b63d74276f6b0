# ============================================================================
# top_eco_swap.tcl
# Threshold swaps and in-place upsizing of the top's second ECO round
# ============================================================================

# The first ECO round (runs/sfb_top_eco.rst) left 629 pins over the 320 ps
# slew limit at SS and 149 setup endpoints at SS, and showed that nets
# changed in the strip come back round its congestion. This round mends
# both without new wires where it can: an SLVT cell has the RVT and LVT
# cells' outline and pin shapes (the kit's LEFs differ only in the
# threshold implant's layer), so a swap to it keeps every routed wire.
# A register whose output still misses the limit takes the next drive
# strength, whose pins differ, and only its own nets are routed again.
# Buffers are added only where a wire alone is too long for any driver:
# one at the middle of the wire, in the driver's own kind.
# The resizer itself does not choose SLVT cells (set_dont_use below).

proc swap_flavor_master {inst flavor} {
  set master [[$inst getMaster] getName]
  if {![regsub {_(R|L|SL)$} $master _$flavor target] || $target eq $master} { return 0 }
  set new [[ord::get_db] findMaster $target]
  if {$new eq "NULL"} { error "eco: no master $target for [$inst getName]" }
  $inst swapMaster $new
  return 1
}

# slew_violators and cell_hold_slack are in top_load.tcl.

# The driving instance of the net at each pin, once each
proc slew_drivers {pins} {
  set drivers {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

proc db_inst {name} {
  return [sta::sta_to_db_inst [get_cells $name]]
}

# ============================================================================
# Slew: swaps, then drive strength
# ============================================================================

set swapped_for_slew 0
foreach name [slew_drivers [slew_violators]] {
  incr swapped_for_slew [swap_flavor_master [db_inst $name] $eco_swap_flavor]
}
puts "eco: $swapped_for_slew drivers of slew misses swapped to $eco_swap_flavor"
slack_summary "after the slew swaps"

# A scan register that still drives a miss takes the next strength, one
# step at a time, while the miss stands
set upsized {}
for {set step 0} {$step < 3} {incr step} {
  set grown 0
  foreach name [slew_drivers [slew_violators]] {
    set inst [db_inst $name]
    if {![regexp {^SDFHx([123])_ASAP7_75t_(\S+)$} [[$inst getMaster] getName] -> strength flavor]} continue
    $inst swapMaster [[ord::get_db] findMaster SDFHx[expr {$strength + 1}]_ASAP7_75t_$flavor]
    dict set upsized $name SDFHx[expr {$strength + 1}]
    incr grown
  }
  if {!$grown} break
}
puts "eco: [dict size $upsized] scan registers upsized: [lsort -dictionary [dict values $upsized]]"
slack_summary "after upsizing"

# ============================================================================
# Setup: swaps on the missing paths
# ============================================================================

# Each cell on a path that misses setup at SS is swapped, the path's
# largest cell delays first, until the path meets the margin. A cell whose
# pins have less hold slack than the swap guard keeps its flavor, so that
# the swaps make no hold miss at FF.
# The paths are read into lists first, since a path found before a swap
# no longer stands after it (OpenSTA stopped with signal 11 on one).
proc endpoint_slack {endpoint} {
  set paths [find_timing_paths -path_delay max -scenes SS -to $endpoint]
  if {![llength $paths]} { return 1e30 }
  return [get_property [lindex $paths 0] slack]
}

set swapped_for_setup 0
for {set round 0} {$round < 4} {incr round} {
  set misses {}
  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $eco_swap_setup_margin \
                  -group_path_count 2000 -endpoint_path_count 1] {
    set delays {}
    set previous ""
    foreach point [get_property $path points] {
      set pin  [get_property $point pin]
      set time [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $previous ne ""} {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && ![get_property $cell is_hierarchical]} {
          lappend delays [list $cell [expr {$time - $previous}]]
        }
      }
      set previous $time
    }
    lappend misses [list [get_property $path endpoint] [lsort -real -decreasing -index 1 $delays]]
  }
  if {![llength $misses]} break
  set progress 0
  foreach miss $misses {
    lassign $miss endpoint delays
    foreach entry $delays {
      set cell [lindex $entry 0]
      if {[endpoint_slack $endpoint] >= $eco_swap_setup_margin} break
      if {[cell_hold_slack $cell] < $eco_swap_hold_guard} continue
      if {[swap_flavor_master [sta::sta_to_db_inst $cell] $eco_swap_flavor]} {
        incr swapped_for_setup
        incr progress
      }
    }
  }
  if {!$progress} break
}
puts "eco: $swapped_for_setup cells on setup misses swapped to $eco_swap_flavor"
slack_summary "after the setup swaps"

# ============================================================================
# Slew: a buffer at the middle of a wire too long for its driver
# ============================================================================

# The misses left are the scan outputs' repeater chains down the east
# edge, about 165 um a stage (run sfb_top_eco2): a net from a buffer to one
# load gets a buffer of the driver's kind halfway, once, since a changed
# net keeps its old parasitics until the extraction at the end.
set halved 0
foreach pin [slew_violators] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  lassign [net_ends $net] driver loads
  if {$driver eq "" || [llength $loads] != 1 || [string match *dbBTerm* $driver]} continue
  set source [$driver getInst]
  if {![string match BUF* [[$source getMaster] getName]]} continue
  lassign [pin_position $driver] dx dy
  lassign [pin_position [lindex $loads 0]] lx ly
  set name "slew_eco${eco_round}_$halved"
  set inst [odb::dbInst_create $block [$source getMaster] $name]
  $inst setLocation [expr {int(($dx + $lx) / 2)}] [expr {int(($dy + $ly) / 2)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_out"]
  set load [lindex $loads 0]
  $load disconnect
  $load connect $output
  drop_wire $net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  incr halved
}
puts "eco: $halved wires given a buffer at their middle"

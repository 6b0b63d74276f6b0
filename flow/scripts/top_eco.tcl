# ============================================================================
# top_eco.tcl
# Timing ECO on the routed top
# ============================================================================

source $::env(FLOW_DIR)/scripts/top_load.tcl

# The ECO runs in rounds: the first on the routed database, the second on
# the first one's database and extraction, whose changed nets the first
# round could time only on their old wires.
set source_stage [expr {[info exists ::env(SOURCE_STAGE)] ? $::env(SOURCE_STAGE) : "6_final"}]
set stage_name   [expr {[info exists ::env(STAGE_NAME)] ? $::env(STAGE_NAME) : "7_eco"}]
set eco_round    [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set pad_prefix   [expr {$eco_round == 1 ? "clock_eco_pad" : "clock_eco${eco_round}_pad"}]

# The extracted parasitics are read before the SDC, because the port budgets
# take the mean clock arrival of the built tree (as sign-off does).
read_libraries
dict for {corner path} $partition_libs {
  read_liberty -corner $corner [file join $project_build $path]
}
read_db $build_dir/$source_stage.odb
# From the second round on, the SLVT cells' LEF (top_eco_swap.tcl), which
# the routed database has not got
if {$eco_round >= 2 && [[ord::get_db] findMaster BUFx2_ASAP7_75t_$eco_swap_flavor] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${eco_swap_flavor}_1x_220121a.lef
}
set_flow_environment
set_wire_rc -clock -layer $::cts_wire_layer
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$source_stage.spef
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
  if {[catch {lappend lines "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"} message]} {
    lappend lines "no slew count ($message)"
  }
  puts "eco: $label: [join $lines {, }]"
}

# ============================================================================
# Snapshot of the connections
# ============================================================================

# A net is rerouted when one of its pins changed: a cell added, removed,
# resized or moved, or a load moved to another net.
# From the second round on, a cell's threshold flavor is left out of its
# net's signature, since the flavors' LEFs share outline and pin shapes.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set master [[$inst getMaster] getName]
    if {$::eco_round >= 2} { regsub {_(R|L|SL)$} $master {} master }
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $master $x $y]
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

# From the second round on, each cell keeps its site unless the ECO added
# or resized it: the first trial of the second round let legalization move
# the neighbours of its new and upsized cells in the strip, which made
# 2,224 nets to route again where the edits changed about 800.
set placed_before {}
if {$eco_round >= 2} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    regsub {_(R|L|SL)$} $master {} master
    dict set placed_before [$inst getName] [list $master [$inst getLocation]]
  }
}

# The resizer's edits report each changed net to the global router, which
# must therefore be set up first (without it, a pin swap stopped with
# signal 11 in addDirtyNet).
set_top_routing_adjustments
global_route -start_incremental -allow_congestion
slack_summary "routed, before the edit"

# ============================================================================
# Clock balance on the extracted wires
# ============================================================================

# The tree stage balances the partition trunk and the relays' branches on
# estimated wires. On the extracted wires of run sfb_top_relays the south
# spine clocked partitions 4 to 7 and their relays about 50 ps earlier than
# the estimate had them, and relay 7 191 ps before its receive buffer's
# credit_return register. Each partition's and each relay's branch here
# takes delay buffers, or gives up those that the tree stage put on it,
# until the extracted arrivals meet their targets within the tree stage's
# tolerance: a partition's registers (its pin and the partition latency)
# the top registers' mean, and a relay's registers its receive buffers'
# landing registers less the relay's lead.
set partition_clock_latency [partition_latency]
set relay_lead 20.0

proc arrival_at {iterm} {
  set pin   [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk SS]} { return "" }
  return [sta::time_sta_ui [dict get $times core_clk SS]]
}

proc mean_of {iterms} {
  sta::worst_slack_cmd max
  set times {}
  foreach iterm $iterms {
    set time [arrival_at $iterm]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { error "eco: no clock arrival at [llength $iterms] pins" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The delay buffers in front of a net, nearest first, while their names
# match the pattern
proc pads_before {net pattern} {
  set pads {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp $pattern [$driver getName]]} break
    lappend pads $driver
    set net [[$driver findITerm A] getNet]
  }
  return $pads
}

# The router's incremental mode rebuilds a changed net from its wires and
# stops (GRT-0703) where a pin has moved off them, so each net whose pins
# change here loses its wires and is routed again at the end.
proc drop_wire {net} {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# A delay buffer in front of every load of the net
proc add_clock_pad {net name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::delay_buffer]
  set box    [[net_driver $net] getBBox]
  set inst   [odb::dbInst_create $block $master $name]
  # Beside the driver, in its row
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  drop_wire $net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
}

# A buffer taken out, its loads joining its input's net
proc remove_buffer_cell {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  drop_wire $input
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Each branch: its clock sinks, the net that feeds them (where pads go),
# and the pads that may come off it
proc clock_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach {index inst} [partition_instances] {
    set pin [$inst findITerm $::clock_pin]
    dict set branches partition_$index [list [list $pin] [$pin getNet] {^clock_(pad|delay)_\d+_}]
  }
  foreach inst [$block getInsts] {
    if {![regexp {^clock_relay_(\d+)_(east|west)$} [$inst getName] -> index half]} continue
    set sinks {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    set feed [[$inst findITerm A] getNet]
    if {[dict exists $branches relay_$index]} {
      lassign [dict get $branches relay_$index] known
      set sinks [concat $known $sinks]
    }
    dict set branches relay_$index [list $sinks $feed {^clock_relay_pad_}]
  }
  return $branches
}

set receiver_clocks {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_receiver\[\d+\]\.u_evict_receiver\.land_} [string map {\\ {}} [$inst getName]]]} {
    lappend receiver_clocks [$inst findITerm CLK]
  }
}
if {![llength $receiver_clocks]} { error "eco: no landing register of a receive buffer found" }

# The setting can leave the balance out of a round: in the third round's
# first trial (run sfb_top_eco_4) it took out relay 0's one pad for a
# spread well within sign-off's port-skew limit, and that cost 1.2 ps of
# hold at FF and nine hold buffers.
set pads_added 0
set pads_removed 0
set balance_rounds [expr {[dict get $eco_clock_balance $eco_round] ? 6 : 0}]
if {!$balance_rounds} { puts "eco: no clock balance in this round" }
for {set round 0} {$round < $balance_rounds} {incr round} {
  set top_mean [mean_clock_arrival core_clk SS]
  set receivers [mean_of $receiver_clocks]
  set changed 0
  set lines {}
  dict for {name branch} [clock_branches] {
    lassign $branch sinks feed pattern
    if {[string match partition_* $name]} {
      set time   [expr {[mean_of $sinks] + $partition_clock_latency}]
      set target $top_mean
    } else {
      set time   [mean_of $sinks]
      set target [expr {$receivers - $relay_lead}]
    }
    set difference [expr {$target - $time}]
    lappend lines [format "%s %+.1f" $name $difference]
    if {abs($difference) < $eco_balance_tolerance} continue
    if {$difference > 0} {
      for {set i 0} {$i < max(1, int($difference / 25.0))} {incr i} {
        add_clock_pad $feed ${pad_prefix}_${name}_${round}_$i
        incr pads_added
      }
      incr changed
    } else {
      set pads [pads_before $feed $pattern]
      set count [expr {min([llength $pads], max(1, int(-$difference / 25.0)))}]
      foreach pad [lrange $pads 0 [expr {$count - 1}]] {
        remove_buffer_cell $pad
        incr pads_removed
      }
      if {$count} { incr changed }
    }
  }
  puts "eco: clock round $round, target less arrival at SS in ps: [join $lines {, }]"
  if {!$changed} break
}
puts "eco: $pads_added clock delay buffers added, $pads_removed taken out"
slack_summary "after the clock balance"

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
  foreach name $names {
    remove_buffer_cell [$block findInst $name]
    lappend taken $name
  }
}
puts "eco: [llength $taken] hold buffers taken off setup paths"
slack_summary "after taking hold buffers off setup paths"

# ============================================================================
# Detoured buffers on setup paths
# ============================================================================

# A buffer that legalization put far off the line between its driver and
# its load adds that wire twice. In run sfb_top_lanes_route the shift
# repair's buffer on req_valid[7] stood 76 um north of the port and of
# partition 7's pin, which are 8 um apart, and its 70 ps were the whole of
# that path's setup miss after the first round. Such a buffer on a path
# that misses setup at SS goes back to the middle of its driver and its
# loads, and legalization below finds it a site there.
proc pin_position {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  return [list $x $y]
}

proc net_ends {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver $bterm } else { lappend loads $bterm }
  }
  return [list $driver $loads]
}

set detour_limit [expr {20.0 * [$block getDbUnitsPerMicron]}]
set detoured {}
foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 0 -group_path_count 2000 \
                -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq "" || ![string match BUF* [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    if {[dict exists $detoured $name]} continue
    set inst [$block findInst $name]
    lassign [net_ends [[$inst findITerm A] getNet]] driver -
    lassign [net_ends [[$inst findITerm Y] getNet]] - loads
    if {$driver eq "" || ![llength $loads]} continue
    lassign [pin_position $driver] dx dy
    set lx 0.0
    set ly 0.0
    foreach load $loads {
      lassign [pin_position $load] x y
      set lx [expr {$lx + $x / double([llength $loads])}]
      set ly [expr {$ly + $y / double([llength $loads])}]
    }
    lassign [pin_position [$inst findITerm A]] bx by
    set direct [expr {abs($dx - $lx) + abs($dy - $ly)}]
    set through [expr {abs($dx - $bx) + abs($dy - $by) + abs($bx - $lx) + abs($by - $ly)}]
    if {$through - $direct < $detour_limit} continue
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {int(($dx + $lx) / 2 - $width / 2)}] [expr {int(($dy + $ly) / 2)}]
    $inst setPlacementStatus PLACED
    dict set detoured $name [format "%.1f um" [expr {($through - $direct) / double([$block getDbUnitsPerMicron])}]]
  }
}
puts "eco: [dict size $detoured] detoured buffers on setup paths moved back: $detoured"

# ============================================================================
# Buffers far from the partition pin that they drive
# ============================================================================

# insert_buffer puts a buffer on a partition's pin at the partition's
# origin, its south-west corner, rather than at the pin. The shift-mode hold
# chain of partition 0's req_valid so stood 21 um south of the pin, in the
# channel, and its net climbed to M7 along the partition's west edge line
# to come back: the V6 via at that edge entered the top's M6 obstruction
# over the partition, a router marker in every route since the first one.
# Where the setting asks for it, each chain of single-load buffers that
# ends on a partition pin, whose source (the cell or port that feeds it)
# stands within detour_limit of the pin, and which detours more than
# detour_limit beyond the straight way from the source to the pin, is
# spread along that way instead, the last buffer outside the pin's edge.
# Legalization below finds them sites. Repeater chains between distant
# points, which must go round the partitions, are left alone.
proc pin_edge_position {iterm width height} {
  set box [[$iterm getInst] getBBox]
  set gap [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach shape [$iterm getGeometries] {
    lassign $shape layer rect
    set cx [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set cy [expr {([$rect yMin] + [$rect yMax]) / 2}]
    if {[$rect xMin] <= [$box xMin]} { return [list [expr {[$box xMin] - $gap - $width}] $cy] }
    if {[$rect xMax] >= [$box xMax]} { return [list [expr {[$box xMax] + $gap}] $cy] }
    if {[$rect yMin] <= [$box yMin]} { return [list $cx [expr {[$box yMin] - $gap - $height}]] }
    if {[$rect yMax] >= [$box yMax]} { return [list $cx [expr {[$box yMax] + $gap}]] }
  }
  return {}
}

proc only_load {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return "" }
  set net [$output getNet]
  if {[llength [$net getBTerms]]} { return "" }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set pin_buffers_moved {}
if {[dict get $eco_pin_buffers_beside $eco_round]} {
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set load [only_load $inst]
    if {$load eq "" || [[[$load getInst] getMaster] getName] ne $partition_master} continue
    # Clock branches keep their delay buffers, which are fixed in place.
    if {[[$load getNet] getSigType] eq "CLOCK" || [$inst getPlacementStatus] ne "PLACED"} continue
    # The chain, from the pin's buffer back to its source
    set chain {}
    set source ""
    set buffer $inst
    while {1} {
      lappend chain $buffer
      set input_net [[$buffer findITerm A] getNet]
      set driver ""
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} {
        set source [pin_position [lindex [$input_net getBTerms] 0]]
        break
      }
      set cell [$driver getInst]
      if {![string match BUF* [[$cell getMaster] getName]] || [only_load $cell] eq ""
          || [$cell getPlacementStatus] ne "PLACED"
          || [llength [[[$cell findITerm A] getNet] getBTerms]]} {
        set source [pin_position $driver]
        break
      }
      set buffer $cell
    }
    set pin [pin_position $load]
    set through 0
    set previous $pin
    foreach buffer $chain {
      set here [pin_position [$buffer findITerm A]]
      set through [expr {$through + [distance $previous $here]}]
      set previous $here
    }
    set through [expr {$through + [distance $previous $source]}]
    if {[distance $source $pin] > $detour_limit || $through - [distance $source $pin] < $detour_limit} continue
    set master [$inst getMaster]
    set target [pin_edge_position $load [$master getWidth] [$master getHeight]]
    if {![llength $target]} continue
    # Evenly along the way, the pin's buffer at the target
    set count [llength $chain]
    for {set i 0} {$i < $count} {incr i} {
      set fraction [expr {double($count - $i) / $count}]
      set buffer [lindex $chain $i]
      $buffer setLocation [expr {round([lindex $source 0] + $fraction * ([lindex $target 0] - [lindex $source 0]))}] \
                          [expr {round([lindex $source 1] + $fraction * ([lindex $target 1] - [lindex $source 1]))}]
      $buffer setPlacementStatus PLACED
      lappend pin_buffers_moved [$buffer getName]
    }
  }
}
puts "eco: [llength $pin_buffers_moved] buffers moved beside the partition pins that they drive: $pin_buffers_moved"

# From the second round on: threshold swaps and upsizing in place
if {$eco_round >= 2} {
  source $flow_dir/scripts/top_eco_swap.tcl
}

# ============================================================================
# Setup
# ============================================================================

# Sizing, threshold swaps and pin swaps only: the resizer's rebuffering
# asks the global router for pin positions, which a routed database read
# back has not got (it stopped with signal 11 in makeBufferedNetGroute).
repair_timing -setup -skip_last_gasp -skip_buffer_removal -skip_buffering -skip_gate_cloning \
  -setup_margin $setup_margin
slack_summary "after setup repair"

# Slew and capacitance on the extracted wires: in run sfb_top_relays 68
# pins stood over the 320 ps limit at SS, mostly the relays' registers and
# the port buffers of the scan outputs, whose extracted loads exceeded the
# estimate by which the tree stage had repaired them.
if {$eco_repair_slew} {
  repair_design -max_wire_length $max_wire_length
  slack_summary "after design repair"
}

# ============================================================================
# Hold
# ============================================================================

# The resizer's own hold repair. A loop of insert_buffer at each missing
# endpoint's pin stopped on an STA assertion here, since a changed net
# kept its extracted parasitics.
repair_timing -hold -hold_margin [dict get $eco_hold_margin $eco_round]
slack_summary "after hold repair"

# Shift mode's hold, on the same wires
set hold_margin [dict get $eco_hold_margin $eco_round]
repair_shift_hold extracted
slack_summary "after shift hold repair"

rename estimate_parasitics {}
rename estimate_parasitics_kept estimate_parasitics

# ============================================================================
# Placement and routing of the changes
# ============================================================================

puts "eco: [move_into_bands] cells moved off the partitions"
source $flow_dir/scripts/eco_route.tcl
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  set master [[$inst getMaster] getName]
  regsub {_(R|L|SL)$} $master {} master
  if {[dict get $placed_before $name] eq [list $master [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
eco_detailed_placement -max_displacement $legal_displacement -disallow_one_site_gaps
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[llength $locked]} { puts "eco: [llength $locked] unchanged cells held in place during legalization" }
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

# Where the setting asks for it, each net on which the detailed router of
# the source stage left a marker loses its wires too, and is routed again
# from the start. The global router learns of a net only through its
# connections, so one of its pins is connected again.
if {[dict get $eco_reroute_markers $eco_round]} {
  set report [open $build_dir/reports/${source_stage}_drc.rpt]
  set marked {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
    lappend marked $name
  }
  close $report
  set marked_nets 0
  foreach name [lsort -unique $marked] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    incr marked_nets
  }
  puts "eco: $marked_nets nets with the source stage's router markers to route again"
}

# Where the setting gives a width, the detailed router keeps M6 that far
# from the partitions' west and east edges. The top obstructs M6 over each
# partition (flow/scripts/top_pdn.tcl), and on a net that runs along the
# side margin on M7 the router left an M6 shape within spacing of that
# obstruction at the edge, or a V6 via on the edge line itself, in every
# route since the first one: net18648 beside partition 6 and partition 0's
# req_valid chain. The strips guide the router only, and are taken out
# again once it has finished, so that the routing check judges the wires
# against the partitions' own obstruction, at least the strip's width away
# wherever the router kept to the strips.
set halo [dict get $eco_route_halo $eco_round]
set halo_strips {}
if {$halo > 0} {
  set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    lappend halo_strips [odb::dbObstruction_create $block $m6 \
      [expr {[$box xMin] - $halo_dbu}] [$box yMin] [$box xMin] [$box yMax]]
    lappend halo_strips [odb::dbObstruction_create $block $m6 \
      [$box xMax] [$box yMin] [expr {[$box xMax] + $halo_dbu}] [$box yMax]]
  }
  puts "eco: [llength $halo_strips] M6 strips of $halo um beside the partitions' west and east edges while routing"
}

# The changed nets are routed globally, and the detailed router then routes
# the nets without wires.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/${stage_name}_congestion.rpt

# ECO_STOP_AT_GROUTE judges the edits at global route: the database is
# saved as <stage>_groute.odb and the session ends before detailed routing.
if {[info exists ::env(ECO_STOP_AT_GROUTE)] && $::env(ECO_STOP_AT_GROUTE)} {
  write_db $build_dir/${stage_name}_groute.odb
  puts "eco: stopped after global route as asked"
  exit
}

eco_detailed_route $build_dir/logs/$stage_name.log -droute_end_iter $route_iterations \
  -output_drc $build_dir/reports/${stage_name}_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
foreach strip $halo_strips {
  odb::dbObstruction_destroy $strip
}

filler_placement $fill_cells
global_connect
check_placement -verbose

write_eco_stage $stage_name

# ============================================================================
# Timing after the edit, on the stage's extraction
# ============================================================================

# The constraints stay as read: the SDC cannot be read twice in a session,
# since OpenSTA keeps an input delay with a reference pin.
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$stage_name.spef
}
slack_summary "after the edit, extracted"

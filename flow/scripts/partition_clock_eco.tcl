# ============================================================================
# partition_clock_eco.tcl
# Clock arrival of the port registers on the routed partition (stage
# 7_1_clock): cells of the clock tree and of the paths that they tighten
# take the LVT cell of the same footprint, and LVT cells on paths that miss
# hold the regular one, so that no cell moves and no wire changes
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/partition_stage.tcl
source $::env(FLOW_DIR)/scripts/flow_miss.tcl

# ============================================================================
# Limits
# ============================================================================

# The own check port_clocks holds every port register of both levels within
# 47.2 ps (5% of the period) of their mean at SS and FF. On the timing ECO's
# database the partition's port registers stood up to 65.2 ps after its
# earliest one at SS: the 32 region_log2 registers on two leaves in the
# north-west corner, the eviction queue's output registers behind their
# clock gate, and completion, credit and request-count registers on eight
# further leaves. The top's tree reaches the eight partitions' clock pins
# 28.3 ps apart (record runs/port_clocks.rst), and most port registers
# stand early, so the mean lies about 23 ps after the earliest register of
# the earliest partition. The edit aims at 30 ps after the partition's
# earliest port register. It accepts 36 ps: the check's table with each
# partition register moved by its change here puts the latest one, in the
# latest partition, 41.6 ps after the mean at that span.
set late_target [expr {[info exists ::env(CLOCK_LATE_TARGET)] ? $::env(CLOCK_LATE_TARGET) : 30.0}]
set late_limit  36.0
set clock_rounds [expr {[info exists ::env(CLOCK_ROUNDS)] ? $::env(CLOCK_ROUNDS) : 6}]
# A clock cell whose tree holds more register clock pins than this is shared
# with the bulk of the port registers, and moving it would move them too.
set shared_limit 400
# Paths that the earlier clock leaves under this slack at SS, and worse than
# before, take LVT cells on their data path.
set setup_floor 3.0
set swaps_per_path 8

# ============================================================================
# Loading
# ============================================================================

read_libraries
read_db $build_dir/7_eco.odb
set_flow_environment
set_wire_rc -clock -layer $clock_wire_layer
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_eco.spef
}
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_max_transition $clock_slew_limit -clock_path [get_clocks core_clk]
set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Port registers and their clock arrival
# ============================================================================

# The registers behind the ports that carry a budget from the core clock,
# as the own check port_clocks takes them
proc port_clock_pins {} {
  set inputs  [get_ports -filter "direction == input"  {req_* evict_* flush_* cfg_*}]
  set outputs [get_ports -filter "direction == output" {req_ready cpl_* evict_* flush_*}]
  set cells {}
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
                      [get_fanin -to $outputs -flat -startpoints_only]] {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  # Clock gates take an enable from the ports too, but their clock pin
  # launches nothing: the check counts registers only.
  set pins {}
  foreach cell [dict keys $cells] {
    set clock [get_pins -quiet [string map {[ \\[ ] \\]} $cell]/CLK]
    if {$clock eq ""} continue
    if {[string match ICG* [get_property [get_cells -of_objects $clock] ref_name]]} continue
    lappend pins $clock
  }
  if {![llength $pins]} { error "clock eco: no port register found" }
  return $pins
}

proc clock_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

# Arrivals of the port registers at one corner, as pin name and time
proc port_arrivals {pins corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    lappend times [list [get_full_name $pin] [clock_arrival $pin $corner]]
  }
  return [lsort -real -index 1 $times]
}

proc spread_line {label pins} {
  set text {}
  foreach corner {SS FF} {
    set times [port_arrivals $pins $corner]
    set low  [lindex $times 0 1]
    set high [lindex $times end 1]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $times {lindex $item 1}]] / [llength $times]}]
    lappend text [format "%s %.1f to %.1f ps (%.1f after the earliest, mean %.1f)" \
                    $corner $low $high [expr {$high - $low}] $mean]
  }
  set line "clock eco $label: [llength $pins] port registers, [join $text {; }]"
  puts $line
  return $line
}

# ============================================================================
# The clock tree as the database holds it
# ============================================================================

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc is_clock_cell {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf_* $name] || [string match delaybuf_* $name] ||
                [string match ICG* [[$inst getMaster] getName]]}]
}

# The clock cell that drives a pin's net, or NULL at the clock port
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return NULL
}

# Register and macro clock pins under a clock cell
set sink_counts {}
proc sinks_under {inst} {
  global sink_counts
  set name [$inst getName]
  if {[dict exists $sink_counts $name]} { return [dict get $sink_counts $name] }
  set count 0
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[is_clock_cell $sink] && [[$iterm getMTerm] getName] in {A CLK}} {
        incr count [sinks_under $sink]
      } else {
        incr count
      }
    }
  }
  dict set sink_counts $name $count
  return $count
}

proc lvt_master {inst} {
  set master [[$inst getMaster] getName]
  if {![string match *_R $master]} { return NULL }
  return [$::db findMaster [string range $master 0 end-1]L]
}

# ============================================================================
# Edit 1: the clock cells above the late port registers
# ============================================================================

# Round by round, each port register that stands more than the aim after
# the earliest takes the first regular cell on its clock path, from its leaf
# upward, whose tree is not shared with the bulk. The next round measures
# again, so that a register that the first swap brought in asks for no more.
set port_pins [port_clock_pins]
report_stage_summary 7_1_clock_before
set spread_before [spread_line before $port_pins]
set arrivals_before {}
foreach corner {SS FF} {
  foreach item [port_arrivals $port_pins $corner] {
    dict set arrivals_before [lindex $item 0] $corner [lindex $item 1]
  }
}
set clock_swaps {}
for {set round 1} {$round <= $clock_rounds} {incr round} {
  set times [port_arrivals $port_pins SS]
  set earliest [lindex $times 0 1]
  set late [lmap item $times {expr {[lindex $item 1] > $earliest + $late_target ? [lindex $item 0] : [continue]}}]
  if {![llength $late]} break
  set chosen {}
  foreach name $late {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]]
    set cell [clock_driver [clock_input $inst]]
    while {$cell ne "NULL" && [is_clock_cell $cell]} {
      if {[sinks_under $cell] > $shared_limit} break
      if {[lvt_master $cell] ne "NULL"} {
        dict set chosen [$cell getName] 1
        break
      }
      set cell [clock_driver [clock_input $cell]]
    }
  }
  if {![dict size $chosen]} {
    puts "clock eco: round $round, [llength $late] port registers late, no clock cell left to swap"
    break
  }
  foreach name [dict keys $chosen] {
    set inst [$block findInst $name]
    $inst swapMaster [lvt_master $inst]
    lappend clock_swaps $name
  }
  puts "clock eco: round $round, [llength $late] port registers late, [dict size $chosen] clock cells to LVT ([dict keys $chosen])"
}
set spread_clock [spread_line "after the clock cells" $port_pins]

# ============================================================================
# Edit 2: the paths that the earlier clock tightens
# ============================================================================

# A register clocked earlier captures earlier. Each endpoint that now stands
# under the floor at SS, and worse than before the edit, takes LVT cells on
# its worst path, the slowest stage first, until it stands above the floor.
# Registers and clock cells keep theirs. The endpoints' slack before the
# edit is read from a copy of the database with the clock cells as they were.
proc setup_endpoints {floor} {
  set found {}
  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $floor \
                  -group_path_count 10000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $found
}

proc endpoint_slack {endpoint side corner} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
  if {$pin eq ""} { set pin [get_ports $endpoint] }
  set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $corner -group_path_count 1] 0]
  return [get_property $path slack]
}

# Slack before the clock edit, by swapping the clock cells back for a moment
proc restore_clock {names} {
  foreach name $names {
    set inst [$::block findInst $name]
    set master [[$inst getMaster] getName]
    $inst swapMaster [$::db findMaster [string range $master 0 end-1]R]
  }
}
set tight_after [setup_endpoints $setup_floor]
restore_clock $clock_swaps
set tight_before {}
dict for {endpoint slack} $tight_after {
  dict set tight_before $endpoint [endpoint_slack $endpoint max SS]
}
foreach name $clock_swaps {
  set inst [$block findInst $name]
  $inst swapMaster [lvt_master $inst]
}

set path_swaps {}
set unmended {}
dict for {endpoint earlier} $tight_after {
  set before [dict get $tight_before $endpoint]
  if {$earlier >= $before - 0.5 && $earlier >= 0.0} continue
  # A clock gate whose enable misses takes its own LVT cell first, whose
  # setup time at SS is about 20 ps shorter: the timing ECO's port hold
  # buffer on req_valid left the request buffer's head gate at -4.6 ps with
  # every cell of its enable path LVT already (run partition_eco_8).
  set endpoint_pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
  if {$endpoint_pin ne ""} {
    set gate [sta::sta_to_db_inst [get_cells -of_objects $endpoint_pin]]
    if {[string match ICG* [[$gate getMaster] getName]] && [lvt_master $gate] ne "NULL"} {
      $gate swapMaster [lvt_master $gate]
      dict set path_swaps [$gate getName] $endpoint
    }
  }
  for {set swap 0} {$swap < $swaps_per_path} {incr swap} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
    set path [lindex [find_timing_paths -to $pin -path_delay max -scenes SS -group_path_count 1] 0]
    set slack [get_property $path slack]
    if {$slack >= $setup_floor} break
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      set time [get_property $point arrival]
      if {$previous ne "" && [get_property $point_pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
        if {[$inst findITerm CLK] eq "NULL" && ![is_clock_cell $inst] && [lvt_master $inst] ne "NULL"} {
          lappend stages [list [$inst getName] [expr {$time - $previous}]]
        }
      }
      set previous $time
    }
    if {![llength $stages]} break
    set name [lindex [lsort -real -decreasing -index 1 $stages] 0 0]
    set inst [$block findInst $name]
    $inst swapMaster [lvt_master $inst]
    dict set path_swaps $name $endpoint
  }
  set after [endpoint_slack $endpoint max SS]
  puts [format "clock eco: %s setup %.1f ps before the edit, %.1f with the earlier clock, %.1f after the path's swaps" \
          $endpoint $before $earlier $after]
  if {$after < $setup_floor && $after < $before} { lappend unmended $endpoint }
}
puts "clock eco: [dict size $path_swaps] data path cells to LVT, [llength $unmended] endpoints left under the floor"

# A swapped data cell is faster at FF too. Where that leaves a hold miss at
# FF, the cell takes its regular flavor back.
# The cells are gathered before any swap: a swap updates the timing, and
# the path objects found before it are no longer valid (reading one crashed
# OpenROAD on partition_eco_12).
set hold_reverts {}
foreach path [find_timing_paths -path_delay min -scenes FF -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "output"} continue
    set name [get_full_name [get_cells -of_objects $point_pin]]
    if {[dict exists $path_swaps $name] && $name ni $hold_reverts} {
      lappend hold_reverts $name
    }
  }
}
foreach name $hold_reverts {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  $inst swapMaster [$db findMaster [string range $master 0 end-1]R]
}
puts "clock eco: [llength $hold_reverts] data path cells back to their regular flavor for hold at FF ($hold_reverts)"
# ============================================================================
# Edit 3: hold misses at FF that the timing ECO's route left
# ============================================================================

# The timing ECO routes the whole block again, which moves hold at FF by a
# few ps. An endpoint that misses takes the regular flavor on the LVT data
# cells of its worst path, one at a time, as long as no path through the
# cell then misses setup at SS.
proc regular_master {inst} {
  set master [[$inst getMaster] getName]
  if {![string match *_L $master]} { return NULL }
  return [$::db findMaster [string range $master 0 end-1]R]
}
set hold_swaps {}
set hold_tried {}
# The endpoints are gathered before any swap, for the reason above.
set hold_endpoints {}
foreach path [find_timing_paths -path_delay min -scenes FF -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  lappend hold_endpoints [get_property $path endpoint]
}
foreach endpoint $hold_endpoints {
  for {set swap 0} {$swap < $swaps_per_path} {incr swap} {
    set path [lindex [find_timing_paths -to $endpoint -path_delay min -scenes FF -group_path_count 1] 0]
    if {[get_property $path slack] >= 0.0} break
    set chosen NULL
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
      if {[$inst findITerm CLK] ne "NULL" || [is_clock_cell $inst] || [regular_master $inst] eq "NULL"} continue
      if {[$inst getName] in $hold_tried} continue
      set chosen $inst
      break
    }
    if {$chosen eq "NULL"} break
    lappend hold_tried [$chosen getName]
    set lvt [$chosen getMaster]
    $chosen swapMaster [regular_master $chosen]
    set through [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$chosen getName]]] -filter "direction == output"]
    set worst [lindex [find_timing_paths -through $through -path_delay max -scenes SS -group_path_count 1] 0]
    if {$worst ne "" && [get_property $worst slack] < 0.0} {
      $chosen swapMaster $lvt
      continue
    }
    lappend hold_swaps [$chosen getName]
  }
}
puts "clock eco: [llength $hold_swaps] LVT data cells to their regular flavor for hold misses at FF ($hold_swaps)"
set spread_after [spread_line after $port_pins]

# ============================================================================
# Database, netlist and extraction
# ============================================================================

save_stage 7_1_clock
write_def $build_dir/7_1_clock.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/7_1_clock.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/$extraction_rules
write_spef $build_dir/7_1_clock.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_1_clock.spef
}
report_stage_summary 7_1_clock
set spread_final [spread_line extracted $port_pins]

set report [open $build_dir/reports/7_1_clock_swaps.rpt w]
puts $report "# Clock ECO of the partition: cells that took their LVT flavor"
puts $report $spread_before
puts $report $spread_clock
puts $report $spread_final
puts $report "clock cells ([llength $clock_swaps]):"
foreach name $clock_swaps { puts $report "  $name" }
puts $report "data path cells ([dict size $path_swaps]), with the endpoint that asked for each:"
dict for {name endpoint} $path_swaps {
  puts $report "  $name  $endpoint[expr {$name in $hold_reverts ? {  (back to regular for hold at FF)} : {}}]"
}
puts $report "LVT data cells to regular for hold at FF ([llength $hold_swaps]):"
foreach name $hold_swaps { puts $report "  $name" }
close $report

# Each port register's clock arrival before and after, in ps
set table [open $build_dir/reports/7_1_clock_port_arrivals.rpt w]
puts $table [format "# %-70s %9s %9s %9s %9s" "port register clock pin" "SS before" "SS after" "FF before" "FF after"]
foreach corner {SS FF} {
  foreach item [port_arrivals $port_pins $corner] {
    dict set arrivals_after [lindex $item 0] $corner [lindex $item 1]
  }
}
foreach item [port_arrivals $port_pins SS] {
  set name [lindex $item 0]
  puts $table [format "%-72s %9.1f %9.1f %9.1f %9.1f" $name \
                 [dict get $arrivals_before $name SS] [dict get $arrivals_after $name SS] \
                 [dict get $arrivals_before $name FF] [dict get $arrivals_after $name FF]]
}
close $table

# ============================================================================
# Closing checks
# ============================================================================

# The port registers within the limit of the earliest at SS, no setup miss
# at SS and no hold miss at FF
set times [port_arrivals $port_pins SS]
set span [expr {[lindex $times end 1] - [lindex $times 0 1]}]
lassign [corner_slack SS max] setup_worst setup_total
lassign [corner_slack FF min] hold_worst hold_total
lassign [corner_slack SS min] ss_hold_worst ss_hold_total
puts [format "clock eco: port registers within %.1f ps at SS (limit %.1f), SS setup WNS %.1f ps, FF hold WNS %.1f ps, SS hold WNS %.1f ps" \
        $span $late_limit $setup_worst $hold_worst $ss_hold_worst]
set failures {}
if {$span > $late_limit} {
  lappend failures [format "port register %s stands %.1f ps after the earliest (limit %.1f)" \
                      [lindex $times end 0] $span $late_limit]
}
# Sign-off holds each port register, taken as any register that a port
# reaches or that reaches a port, within 5% of the period (47.15 ps) of the
# mean clock arrival at all registers; the edit of the timing ECO
# (flow/scripts/partition_eco.tcl) delays those more than 40 ps before it.
set mean_limit 45.0
lassign [::clock_arrival::measure core_clk] clock_name clock_pins clock_means
set port_cells {}
foreach cell [port_registers] { dict set port_cells $cell 1 }
dict for {corner mean} $clock_means {
  set worst 0.0
  set worst_pin ""
  dict for {pin corners} $clock_pins {
    if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} continue
    set offset [sta::time_sta_ui [expr {abs([dict get $corners $corner] - $mean)}]]
    if {$offset > $worst} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock eco: %s port registers within %.1f ps of the mean clock arrival %.1f ps (%s)" \
          $corner $worst [sta::time_sta_ui $mean] $worst_pin]
  if {$worst > $mean_limit} {
    lappend failures [format "port register %s stands %.1f ps from the mean at %s (limit %.1f)" \
                        $worst_pin $worst $corner $mean_limit]
  }
}
# The slew at every clock pin within the limit at SS, which bounds the
# typical corner's (flow/scripts/clock_pin_slew.tcl)
source $flow_dir/scripts/clock_pin_slew.tcl
puts "clock eco: [::clock_pin_slew::line {clock pins at SS and FF} $clock_slew_limit]"
set slow_clock_pins [::clock_pin_slew::over $clock_slew_limit]
if {[llength $slow_clock_pins]} {
  lappend failures [format "%d clock pins over the slew limit of %.0f ps, worst %.1f ps at %s" \
                      [llength $slow_clock_pins] $clock_slew_limit [lindex $slow_clock_pins 0 1] \
                      [get_full_name [lindex $slow_clock_pins 0 0]]]
}
if {$setup_worst < 0.0} { lappend failures [format "setup missed at SS (%.1f ps)" $setup_worst] }
if {$hold_worst < 0.0}  { lappend failures [format "hold missed at FF (%.1f ps)" $hold_worst] }
if {$ss_hold_worst < 0.0} { lappend failures [format "hold missed at SS (%.1f ps)" $ss_hold_worst] }
if {[llength $failures]} {
  flow_miss "clock eco: [join $failures {; }]"
}

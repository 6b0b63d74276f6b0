# ============================================================================
# top_cts.tcl
# Partition clock trunk, top register tree and timing repair
# ============================================================================

source $::env(FLOW_DIR)/scripts/top_load.tcl

load_top_stage 3_place func
set block [ord::get_db_block]
set db    [ord::get_db]
estimate_parasitics -placement

# ============================================================================
# Top register trees
# ============================================================================

# The partitions' clock pins leave the port's net, so that the tree
# builder sees only the top's own registers and gates. They go onto the
# trunk below.
set clock_net [[$block findBTerm $clock_pin] getNet]
foreach {index inst} [partition_instances] {
  [$inst findITerm $clock_pin] disconnect
}

# The relays' registers leave it too. Each relay is clocked from the
# trunk in its own channel, so that the tree does not run down the column.
set relay_clocks {}
foreach iterm [$clock_net getITerms] {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  if {![regexp {^gen_relay\[(\d+)\]\.} $name -> index]} continue
  $iterm disconnect
  dict lappend relay_clocks $index $iterm
}

set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -root_buf [lindex $cts_buffers end] -buf_list $cts_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# ============================================================================
# Partition trunk
# ============================================================================

# The trunk runs from the clock port straight down to the middle channel.
# There it splits into a north and a south spine with one buffer in every
# channel, and each spine buffer feeds a leaf beside its partition's clock
# pin. The leaves nearer the split are padded below with delay buffers, so
# that every pin sees the delay of the farthest.
set trunk_master [$db findMaster $trunk_buffer]
set leaf_master  [$db findMaster $leaf_buffer]
set delay_master [$db findMaster $delay_buffer]
set row_height   [micron [[$db findMaster TAPCELL_ASAP7_75t_R] getHeight]]

proc clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set width [micron [$master getWidth]]
  $inst setLocation [dbu [expr {$x - $width / 2}]] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Row position just inside a band, next to the partition edge below or above
proc band_row {band side} {
  global row_height partition_halo
  lassign $band low high
  set offset [expr {$partition_halo + $row_height}]
  return [expr {$side eq "low" ? $low + $offset : $high - $offset - $row_height}]
}

set partitions [partition_instances]
set bands      [free_bands]
set pin_x      [micron [lindex [[[dict get $partitions 0] findITerm $clock_pin] getAvgXY] 1]]
set trunk_x    [expr {$pin_x - 4.0}]
set spine_x    [expr {$pin_x + 4.0}]

# Band k lies north of partition k, the strip last.
set count [dict size $partitions]
proc band_above {index} {
  global bands count
  return [lindex $bands [expr {$count - 1 - $index}]]
}
set middle [expr {$count / 2}]

set net $clock_net
set net [clock_buffer $trunk_master clock_trunk_0 $trunk_x [band_row [band_above 0] high] $net]
for {set index 1} {$index < $middle} {incr index} {
  set net [clock_buffer $trunk_master clock_trunk_$index $trunk_x [band_row [band_above $index] low] $net]
}
set split_net [clock_buffer $trunk_master clock_split $trunk_x [band_row [band_above $middle] high] $net]

# North spine through the bands above partitions middle-1 to 0, south spine
# through those above partitions middle to count-1
set leaves {}
set net $split_net
for {set index [expr {$middle - 1}]} {$index >= 0} {incr index -1} {
  set y   [band_row [band_above $index] low]
  set net [clock_buffer $trunk_master clock_north_$index $spine_x [expr {$y + $row_height}] $net]
  dict set leaves $index [clock_buffer $leaf_master clock_leaf_$index $pin_x $y $net]
}
set net $split_net
for {set index $middle} {$index < $count} {incr index} {
  set y   [band_row [band_above $index] low]
  set net [clock_buffer $trunk_master clock_south_$index $spine_x [expr {$y + $row_height}] $net]
  dict set leaves $index [clock_buffer $leaf_master clock_leaf_$index $pin_x $y $net]
}
set north_end [clock_buffer $trunk_master clock_top_root $spine_x \
                 [expr {[band_row [band_above 0] low] + 3 * $row_height}] \
                 [[[$block findInst clock_north_0] findITerm Y] getNet]]

dict for {index leaf} $leaves {
  [[dict get $partitions $index] findITerm $clock_pin] connect $leaf
}

# Each relay's registers hang on a buffer beside the partition's leaf,
# driven from the leaf's input, and two more under it, west and east half.
# The relay's delay buffers go after the first, below.
set relay_roots {}
dict for {index pins} $relay_clocks {
  set leaf_input [[[$block findInst clock_leaf_$index] findITerm A] getNet]
  set columns [lsort -real [lmap pin $pins {micron [lindex [$pin getAvgXY] 1]}]]
  set middle  [lindex $columns [expr {[llength $columns] / 2}]]
  set y       [expr {[band_row [band_above $index] low] + $row_height}]
  set root    [clock_buffer $trunk_master clock_relay_$index $pin_x $y $leaf_input]
  dict set relay_roots $index $root
  foreach half {west east} {
    set group [lmap pin $pins {
      set x [micron [lindex [$pin getAvgXY] 1]]
      expr {($half eq "west") == ($x < $middle) ? $pin : [continue]}
    }]
    if {![llength $group]} continue
    set xs [lmap pin $group {micron [lindex [$pin getAvgXY] 1]}]
    set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set net [clock_buffer $trunk_master clock_relay_${index}_$half $x $y $root]
    foreach pin $group { $pin connect $net }
  }
}

# The top's own core tree hangs on the north end of the spine, beside
# partition 0, so that it sits behind the same trunk as the partitions.
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_trunk_0 [$inst getName]]} continue
  $iterm disconnect
  $iterm connect $north_end
}

# ============================================================================
# Balance
# ============================================================================

# The partition's registers see the clock a partition latency after its
# pin. The side that is early gets delay buffers until the partitions'
# register arrival lies within one buffer's delay before the top
# registers' mean arrival at SS. The partitions are kept early rather than
# late, since their request inputs ask up to 148 ps of hold at FF.
# Balanced to the nearer side instead, a clean rebuild left them 16.5 ps
# late and needed 10,312 hold buffers.
set_propagated_clock [all_clocks]
set partition_clock_latency [partition_latency]
puts "clock: partition registers $partition_clock_latency ps behind the pin at SS"

proc pin_arrival {index} {
  sta::worst_slack_cmd max
  set inst  [dict get [partition_instances] $index]
  set pin   [get_pins [$inst getName]/$::clock_pin]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times core_clk SS]]
}

proc partition_arrival {} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach {index inst} [partition_instances] {
    set pin   [get_pins [$inst getName]/$::clock_pin]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set total [expr {$total + [dict get $times core_clk SS]}]
  }
  return [expr {[sta::time_sta_ui [expr {$total / [dict size [partition_instances]]}]] + $::partition_clock_latency}]
}

proc top_arrival {} {
  return [mean_clock_arrival core_clk SS]
}

# A delay buffer goes right after the given driver, taking all its loads.
proc add_delay {net name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::delay_buffer]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set box  [$driver getBBox]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [$box xMin] [$box yMax]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $output
}

# Place and output slew of every trunk buffer
proc report_trunk {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_(trunk|split|north|south|leaf|top_root|relay)} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    puts [format "trunk: %-22s at %7.2f %7.2f  slew %6.1f ps" [$inst getName] \
            [micron $x] [micron $y] [get_property [get_pins [$inst getName]/Y] slew_max]]
  }
}

estimate_parasitics -placement
report_trunk

# Equal delay to every pin: each pin is padded towards the first
# measurement of the latest one, a buffer at a time once it is near.
set latest ""
for {set round 0} {$round < 8} {incr round} {
  set arrivals {}
  dict for {index leaf} $leaves {
    dict set arrivals $index [pin_arrival $index]
  }
  if {$latest eq ""} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  puts "clock: pin arrivals at SS [dict map {index time} $arrivals {format %.1f $time}]"
  set padded 0
  dict for {index time} $arrivals {
    if {$latest - $time < $balance_tolerance} continue
    set count [expr {max(1, int(($latest - $time) / 30.0))}]
    for {set i 0} {$i < $count} {incr i} {
      dict set leaves $index [add_delay [dict get $leaves $index] clock_pad_${index}_${round}_$i]
    }
    incr padded
  }
  if {!$padded} break
  estimate_parasitics -placement
}

# Each relay is clocked with the landing registers of its receive buffer,
# so that both directions of a long hop, each from a bare register to a
# bare register, get the whole cycle. A relay's branch leaves the trunk at
# the leaf, a partition latency early, and takes delay buffers up to its
# target, before and after the balance above. The partition's eviction
# outputs still have their whole budget, since the partitions' registers
# are clocked later.
proc relay_arrival {index} {
  return [mean_arrival [dict get $::relay_clocks $index]]
}

# The north hop from the relay's register is about 40 ps longer than the
# south hop into it, so the relay leads by half of that, in ps.
set relay_lead 20.0

set receiver_clocks {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^gen_receiver\[\d+\]\.u_evict_receiver\.land_} $name]} continue
  lappend receiver_clocks [$inst findITerm CLK]
}
if {![llength $receiver_clocks]} {
  error "clock: no landing register of a receive buffer found"
}

proc mean_arrival {iterms} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set pin   [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times core_clk SS]} continue
    set total [expr {$total + [dict get $times core_clk SS]}]
    incr count
  }
  return [sta::time_sta_ui [expr {$total / max($count, 1)}]]
}

# The receive buffers' landing registers
proc receiver_arrival {} {
  return [mean_arrival $::receiver_clocks]
}

proc balance_relays {pass} {
  for {set round 0} {$round < 8} {incr round} {
    set target [expr {[receiver_arrival] - $::relay_lead}]
    set padded 0
    dict for {index root} $::relay_roots {
      set difference [expr {$target - [relay_arrival $index]}]
      if {$difference < $::balance_tolerance} continue
      for {set i 0} {$i < max(1, int($difference / 30.0))} {incr i} {
        dict set ::relay_roots $index [add_delay [dict get $::relay_roots $index] clock_relay_pad_${pass}_${index}_${round}_$i]
      }
      incr padded
    }
    if {!$padded} break
    estimate_parasitics -placement
  }
  dict for {index root} $::relay_roots {
    puts [format "clock: relay %d registers %.1f ps, receive buffers %.1f ps at SS" $index \
            [relay_arrival $index] [receiver_arrival]]
  }
}

balance_relays 0

set step 0
while {$step < 40} {
  set top       [top_arrival]
  set partition [partition_arrival]
  puts [format "clock: top registers %.1f ps, partition registers %.1f ps at SS" $top $partition]
  set difference [expr {$top - $partition}]
  if {$difference >= 0 && $difference < 2 * $balance_tolerance} break
  set count [expr {max(1, int(abs($difference) / 30.0))}]
  for {set i 0} {$i < $count} {incr i} {
    if {$difference > 0} {
      dict for {index leaf} $leaves {
        dict set leaves $index [add_delay $leaf clock_delay_${index}_$step]
      }
    } else {
      set north_end [add_delay $north_end clock_delay_top_$step]
    }
    incr step
  }
  estimate_parasitics -placement
}
balance_relays 1

# ============================================================================
# Legalization
# ============================================================================

detailed_placement -max_displacement $legal_displacement -disallow_one_site_gaps
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|split|north|south|leaf|top_root|delay|pad|relay)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ============================================================================
# Repair against the built tree
# ============================================================================

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/$design_name.func.sdc
estimate_parasitics -placement

puts [format "cts: top registers %.1f ps, partition registers %.1f ps at SS" [top_arrival] [partition_arrival]]
foreach corner {SS FF} {
  puts [format "cts: top registers %.1f ps at %s" [mean_clock_arrival core_clk $corner] $corner]
}
report_trunk

# Repeaters moved into the channels can leave a stage longer than the
# slew limit allows.
repair_design -max_wire_length $max_wire_length
puts "cts: [move_into_bands] cells moved off the partitions after repair_design"
repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin $setup_margin
exclude_placement_view_hold
repair_hold_off_setup_paths $hold_margin
repair_shift_hold placement
puts "cts: [move_into_bands] cells moved off the partitions"
detailed_placement -max_displacement $legal_displacement -disallow_one_site_gaps
check_placement -verbose
global_connect

save_stage 4_cts

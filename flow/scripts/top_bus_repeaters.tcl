# ============================================================================
# top_bus_repeaters.tcl
# Relay hop lanes and repeaters
# ============================================================================

# The long hop of each relay runs on M7, the only layer over the
# partitions, between the relay in its partition's channel and the strip:
# fwd_valid, fwd_line, fwd_data and idle north, credit_return south. Every
# bit gets a lane of its own, a column clear of the M7 supply straps and of
# the other partition pins' columns, and one repeater in each channel that
# it passes, the first in the relay's own channel, where the bit turns from
# its register into its lane. A net that leaves the strip for several relays
# (their reset) gets one lane, which runs south through every channel and
# feeds each relay from that channel's repeater. The lanes of the seven hops
# interleave across the column. A hop stacks its repeaters in two rows of
# its own in every channel, above the relay's rows, bits alternating
# between them.

set repeater_master [[ord::get_db] findMaster $bus_repeater]
set rows_by_y {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set rows_by_y $row_y [$row getOrient]
}
set row_ys [lsort -integer [dict keys $rows_by_y]]

# First row whose cells clear the partition halo above a band's floor
proc first_band_row {band} {
  global row_ys partition_halo relay_rows
  set floor [dbu [expr {[lindex $band 0] + $partition_halo}]]
  foreach y $row_ys {
    if {$y >= $floor} { return [expr {[lsearch -exact $row_ys $y] + $relay_rows}] }
  }
  error "bus: no row above [lindex $band 0] um"
}

proc place_repeater {name x_dbu row_index input} {
  global block repeater_master row_ys rows_by_y
  set inst [odb::dbInst_create $block $repeater_master $name]
  set y [lindex $row_ys $row_index]
  set x [expr {$x_dbu - [$repeater_master getWidth] / 2}]
  $inst setOrient [dict get $rows_by_y $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_out"]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Timing-driven global placement buffered the long nets before the hop
# repeaters existed. A buffer that it left on a relay's net is taken out,
# its loads joining its driver's net, so that no wire runs back and forth.
proc placement_buffer {inst} {
  return [expr {![[$inst getMaster] isBlock] && [regexp {^(place|wire|rebuffer|split)\d+$} [$inst getName]]
                && [string match BUF* [[$inst getMaster] getName]]}]
}

proc remove_placement_buffers {net} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![placement_buffer $buffer]} continue
      set input  [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      if {[llength [$output getBTerms]]} continue
      odb::dbInst_destroy $buffer
      foreach moved [$output getITerms] {
        $moved disconnect
        $moved connect $input
      }
      odb::dbNet_destroy $output
      set net $input
      incr removed
      set found 1
      break
    }
  }
  return $removed
}

set partitions [partition_instances]
set bands      [free_bands]
set inserted   0

# ============================================================================
# Lanes
# ============================================================================

# Columns that a lane keeps clear of: the M7 straps, and the columns of the
# partitions' other north-edge pins and of the clock trunk beside them
set m7      [[ord::get_db_tech] findLayer M7]
set blocked {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7} continue
      lappend blocked [list [expr {[$box xMin] - [dbu $lane_strap_clearance]}] \
                            [expr {[$box xMax] + [dbu $lane_strap_clearance]}]]
    }
  }
}
set north_inst [dict get $partitions 0]
set north_edge [[$north_inst getBBox] yMax]
foreach iterm [$north_inst getITerms] {
  if {[string match evict_* [[$iterm getMTerm] getName]]} continue
  lassign [$iterm getAvgXY] found x y
  if {!$found || $y < $north_edge - [dbu 1.0]} continue
  set clearance [dbu [expr {[[$iterm getMTerm] getName] eq $clock_pin ? $lane_clock_clearance : $lane_pin_clearance}]]
  lappend blocked [list [expr {$x - $clearance}] [expr {$x + $clearance}]]
}

set column [[$north_inst getBBox] xMin]
set column_end [[$north_inst getBBox] xMax]
set slots {}
for {set x [expr {$column + [dbu 0.5]}]} {$x < $column_end - [dbu 0.5]} {incr x [dbu $lane_pitch]} {
  set clear 1
  foreach span $blocked {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set clear 0; break }
  }
  if {$clear} { lappend slots $x }
}

# Hop bits of each relay, west to east by the column of their register
set hops {}
set shared {}
set removed 0
dict for {index members} $relays {
  if {$index == 0} continue
  dict for {name inst} $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        incr removed [remove_placement_buffers [$iterm getNet]]
      }
    }
  }
  set bits {}
  dict for {name inst} $members {
    if {![regexp {u_evict_relay\.(fwd_valid|fwd_line|fwd_data|idle)} $name] || ![sequential $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend bits [list [lindex [$iterm getAvgXY] 1] north [$iterm getNet] $iterm]
      }
    }
  }
  # Nets that enter the relay from outside it: credit_return from its
  # receive buffer, and the reset, which several relays share
  set entering {}
  dict for {name inst} $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || [dict exists $members [$driver getName]] || [[$driver getMaster] isBlock]} continue
      dict lappend entering [$net getName] $iterm
    }
  }
  dict for {net_name loads} $entering {
    set net [$block findNet $net_name]
    set driver_name ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver_name [plain_name [$other getInst]] }
    }
    if {[string first "gen_receiver\[$index\]." $driver_name] == 0} {
      lappend bits [list [lindex [[lindex $loads 0] getAvgXY] 1] south $net $loads]
    } else {
      dict set shared $net_name $index $loads
    }
  }
  dict set hops $index [lsort -integer -index 0 $bits]
}
puts "bus: $removed placement buffers taken off the relays' nets"

# Bit b of hop k takes slot 7b + k - 1 of an even spread over the free
# slots, so that the lanes of the seven hops interleave. The shared nets
# take the last lanes.
set bus_count [expr {[dict size $partitions] - 1}]
set bus_width [tcl::mathfunc::max {*}[lmap {index bits} $hops {llength $bits}]]
set lanes_needed [expr {$bus_count * $bus_width + [dict size $shared]}]
if {[llength $slots] < $lanes_needed} {
  error "bus: [llength $slots] free lane slots for $lanes_needed lanes"
}
set lanes {}
for {set lane 0} {$lane < $lanes_needed} {incr lane} {
  lappend lanes [lindex $slots [expr {$lane * [llength $slots] / $lanes_needed}]]
}
puts "bus: $lanes_needed lanes over [llength $slots] free slots"

# Rows of hop k in the band above partition crossed
proc hop_row {index crossed} {
  global bands row_ys
  set band [lindex $bands [expr {[llength $bands] - 1 - $crossed}]]
  return [expr {[first_band_row $band] + 2 * ($index - $crossed)}]
}

set landings {}
set launches {}
dict for {index bits} $hops {
  set bit 0
  foreach item $bits {
    lassign $item x direction net ends
    set name   [string map {\\ {} [ _ ] {} . _ $ _} [$net getName]]
    set lane_x [lindex $lanes [expr {$bit * $bus_count + $index - 1}]]
    set rows {}
    for {set crossed $index} {$crossed >= 1} {incr crossed -1} {
      lappend rows [expr {[hop_row $index $crossed] + $bit % 2}]
    }

    if {$direction eq "north"} {
      # Relay to strip: the chain starts at the register's output. Scan
      # inputs stay on the register's side, since the chain is stitched
      # through the relay in its channel.
      set loads {}
      foreach load [$net getITerms] {
        if {$load eq $ends || [[$load getMTerm] getName] eq "SI"} continue
        lappend loads $load
      }
      set current $net
      set step $index
      foreach row $rows {
        set current [place_repeater "hop_${index}_${step}_$name" $lane_x $row $current]
        incr step -1
        incr inserted
      }
      foreach load $loads {
        $load disconnect
        $load connect $current
      }
      lappend landings [list $lane_x $loads]
    } else {
      # Strip to relay: the chain ends at the relay's inputs
      foreach load $ends { $load disconnect }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend launches [list $lane_x [$other getInst]] }
      }
      set current $net
      set step 1
      foreach row [lreverse $rows] {
        set current [place_repeater "hop_${index}_${step}_$name" $lane_x $row $current]
        incr step
        incr inserted
      }
      foreach load $ends { $load connect $current }
    }
    incr bit
  }
}

# ============================================================================
# Landing registers at the lanes' ends
# ============================================================================

# Global placement put each receive buffer's landing registers beside their
# entries, about 250 ps of wire and placement buffers past the end of their
# lane (run sfb_top_strip50_route). Each lane's load (the landing register,
# or the inverter in front of it and the register) moves to the lane's
# column in the strip's lowest rows, rows taken in turn so that neighbouring
# lanes do not stack, and detailed placement legalizes them. In a trial with
# the hold change of top_load.tcl this took the worst setup after repair at
# global routing from -101.1 to -82.4 ps (run top_landing_hold).
proc landing_cells {iterm} {
  set inst [$iterm getInst]
  if {[sequential $inst]} { return [list $inst] }
  set cells [list $inst]
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal] && [sequential [$load getInst]]} { lappend cells [$load getInst] }
    }
  }
  return $cells
}

set landing_rows 8
set strip_row [first_band_row [lindex $bands end]]
set moved 0
set turn 0
foreach item [lsort -integer -index 0 $landings] {
  lassign $item lane_x loads
  set y [lindex $row_ys [expr {$strip_row + $turn % $landing_rows}]]
  incr turn
  foreach load $loads {
    set x $lane_x
    foreach inst [landing_cells $load] {
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      $inst setOrient [dict get $rows_by_y $y]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      incr moved
    }
  }
}
puts "bus: $moved landing cells moved to their lanes' ends"

# The south lanes' registers in the strip (each receive buffer's
# credit_return) stood up to 205 ps of wire and placement buffers before
# the start of their lane in run sfb_top_relays. Each moves to its lane's
# column in the strip's lowest rows too, in the rows after the landings'.
set moved 0
foreach item [lsort -integer -index 0 $launches] {
  lassign $item lane_x inst
  if {![sequential $inst]} {
    error "bus: the south lane from [plain_name $inst] does not start at a register"
  }
  set y [lindex $row_ys [expr {$strip_row + $turn % $landing_rows}]]
  incr turn
  $inst setLocation [expr {$lane_x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setOrient [dict get $rows_by_y $y]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "bus: $moved south lane registers moved to their lanes' starts"

# Shared nets, such as the relays' reset: one lane south through every
# channel, each relay fed from its own channel's repeater
set lane [expr {$bus_count * $bus_width}]
dict for {net_name by_relay} $shared {
  set net    [$block findNet $net_name]
  set lane_x [lindex $lanes $lane]
  set name   [string map {\\ {} [ _ ] {} . _ $ _} $net_name]
  dict for {index loads} $by_relay { foreach load $loads { $load disconnect } }
  set current $net
  for {set crossed 1} {$crossed <= $bus_count} {incr crossed} {
    set row [expr {[hop_row $crossed $crossed] + 2 * ($bus_count - $crossed + 1)}]
    set current [place_repeater "hop_shared_${crossed}_$name" $lane_x $row $current]
    incr inserted
    if {[dict exists $by_relay $crossed]} {
      foreach load [dict get $by_relay $crossed] { $load connect $current }
    }
  }
  incr lane
}
puts "bus: $inserted relay hop repeaters placed in their lanes, [dict size $shared] shared"

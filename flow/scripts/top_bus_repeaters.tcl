# ============================================================================
# top_bus_repeaters.tcl
# Eviction bus lanes and repeaters
# ============================================================================

# Each eviction bus leaves its partition's north edge and runs north on M7,
# the only layer over the partitions, to the strip. Every bit gets a lane of
# its own, a column clear of the M7 supply straps and of the other
# partition pins' columns, and one repeater in each channel that it passes.
# The first repeater stands at the pin, and the bit turns into its lane in
# the partition's own channel. The lanes of the seven buses interleave
# across the column. A bus stacks its repeaters in two rows of its own in
# every channel, bits alternating between them, so that the seven buses in
# the northern channels stand in fourteen rows.
set repeater_master [[ord::get_db] findMaster $bus_repeater]
set rows_by_y {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set rows_by_y $row_y [$row getOrient]
}
set row_ys [lsort -integer [dict keys $rows_by_y]]

# First row whose cells clear the partition halo above a band's floor
proc first_band_row {band} {
  global row_ys partition_halo
  set floor [dbu [expr {[lindex $band 0] + $partition_halo}]]
  foreach y $row_ys {
    if {$y >= $floor} { return [lsearch -exact $row_ys $y] }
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

# Bit b of bus k takes slot 7b + k - 1 of an even spread over the free
# slots, so that the lanes of the seven buses interleave.
set bus_count [expr {[dict size $partitions] - 1}]
set bus_width 0
foreach iterm [[dict get $partitions 1] getITerms] {
  if {[string match evict_* [[$iterm getMTerm] getName]]} { incr bus_width }
}
set lanes_needed [expr {$bus_count * $bus_width}]
if {[llength $slots] < $lanes_needed} {
  error "bus: [llength $slots] free lane slots for $lanes_needed lanes"
}
set lanes {}
for {set lane 0} {$lane < $lanes_needed} {incr lane} {
  lappend lanes [lindex $slots [expr {$lane * [llength $slots] / $lanes_needed}]]
}
puts "bus: $lanes_needed lanes over [llength $slots] free slots"

# Timing-driven global placement buffered these nets along the straight
# line from the strip to the pin, before the repeaters existed. Those
# buffers go first, each net's loads joining its driver's net, so that no
# bus runs south and back north.
proc placement_buffer {iterm} {
  set inst [$iterm getInst]
  if {[$inst isBlock] || ![regexp {^(place|wire|rebuffer|split)\d+$} [$inst getName]]} { return "" }
  if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
  return $inst
}

set placement_buffers {}
foreach {index inst} $partitions {
  if {$index == 0} continue
  foreach iterm [$inst getITerms] {
    if {![string match evict_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set found 1
    while {$found} {
      set found 0
      set net [$iterm getNet]
      foreach other [$net getITerms] {
        set buffer [placement_buffer $other]
        if {$buffer eq ""} continue
        set input  [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        lappend placement_buffers [$buffer getName]
        odb::dbInst_destroy $buffer
        foreach moved [$output getITerms] {
          $moved disconnect
          $moved connect $input
        }
        odb::dbNet_destroy $output
        set found 1
        break
      }
    }
  }
}
puts "bus: [llength $placement_buffers] placement buffers taken off the eviction buses"

foreach {index inst} $partitions {
  if {$index == 0} continue

  # Bus pins of this partition, west to east
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![string match evict_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend pins [list [lindex [$iterm getAvgXY] 1] $iterm]
  }
  set pins [lsort -integer -index 0 $pins]

  # Rows from the partition's own channel north to the last channel. The
  # channel above partition c holds the buses of partitions c and south.
  set rows {}
  for {set crossed $index} {$crossed >= 1} {incr crossed -1} {
    set band [lindex $bands [expr {[llength $bands] - 1 - $crossed}]]
    lappend rows [expr {[first_band_row $band] + 2 * ($index - $crossed)}]
  }

  set bit 0
  foreach pin $pins {
    lassign $pin x iterm
    set name [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
    set net  [$iterm getNet]
    set bit_rows [lmap row $rows {expr {$row + $bit % 2}}]
    set lane_x   [lindex $lanes [expr {$bit * $bus_count + $index - 1}]]
    set bit_xs   [concat [list $x] [lrepeat [expr {$index - 1}] $lane_x]]

    if {[$iterm isOutputSignal]} {
      # Partition to strip: the chain starts at the pin
      set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      set current $net
      set step $index
      foreach row $bit_rows bit_x $bit_xs {
        set current [place_repeater "bus_${index}_${step}_${name}" $bit_x $row $current]
        incr step -1
        incr inserted
      }
      foreach load $loads {
        $load disconnect
        $load connect $current
      }
    } else {
      # Strip to partition: the chain ends at the pin
      $iterm disconnect
      set current $net
      set step 1
      foreach row [lreverse $bit_rows] bit_x [lreverse $bit_xs] {
        set current [place_repeater "bus_${index}_${step}_${name}" $bit_x $row $current]
        incr step
        incr inserted
      }
      $iterm connect $current
    }
    incr bit
  }
}
puts "bus: $inserted eviction bus repeaters placed in their lanes"

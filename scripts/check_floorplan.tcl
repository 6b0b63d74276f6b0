# ============================================================================
# check_floorplan.tcl
# Placed partition and flow settings against floorplan targets
# ============================================================================

set flow_dir  $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7

set failures 0
set checks   0

proc verdict {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# ============================================================================
# Partition settings
# ============================================================================

namespace eval partition {
  source $::flow_dir/sfb_partition/settings.tcl
}

verdict [expr {$partition::utilization == 0.52}]       "partition utilization setting is 52% ($partition::utilization)"
verdict [expr {$partition::aspect_ratio == 2.0}]       "partition aspect setting is 2:1 ($partition::aspect_ratio)"
verdict [expr {$partition::min_routing_layer eq "M2"}] "partition routing starts at M2 ($partition::min_routing_layer)"
verdict [expr {$partition::max_routing_layer eq "M6"}] "partition routing ends at M6 ($partition::max_routing_layer)"
verdict [expr {$partition::supply_pins eq "M6"}]       "partition supply pins on M6 ($partition::supply_pins)"
verdict [expr {$partition::scan_chains == 4}]          "partition has 4 scan chains ($partition::scan_chains)"
verdict [expr {$partition::scan_master eq "SDFHx1_ASAP7_75t_R"}] "partition scan flop is SDFHx1_ASAP7_75t_R"

# ============================================================================
# Partition database
# ============================================================================

set placed  [expr {[info exists ::env(PARTITION_ODB)] ? $::env(PARTITION_ODB) : "$build_dir/sfb_partition/3_place.odb"}]
set scanned [expr {[info exists ::env(PARTITION_SCAN_ODB)] ? $::env(PARTITION_SCAN_ODB) : "$build_dir/sfb_partition/2_scan.odb"}]
foreach file [list $placed $scanned] {
  if {![file exists $file]} {
    puts "FAIL  $file is missing"
    puts "check_floorplan: 0 passed, 1 failed"
    exit 1
  }
}

# Utilization at the outline, from the netlist before placement repair
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $scanned
set block [[$scan_db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set outline_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set utilization  [expr {100.0 * ($cell_area + $macro_area) / $outline_area}]
verdict [near $utilization 52.0 0.5] [format "partition utilization at the outline %.2f%% (52 +- 0.5)" $utilization]

read_db $placed
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# ============================================================================
# Outline
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
verdict [expr {[$die dx] == 2 * [$die dy]}] \
  [format "outline exactly 2:1 (%.3f x %.3f um)" [um [$die dx]] [um [$die dy]]]
verdict [expr {[$die xMin] == 0 && [$die yMin] == 0}] "outline starts at the origin"

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "info  placed utilization %.2f%% of the core, %d instances" \
        [expr {100.0 * $placed_area / ([$core dx] * [$core dy] / double($dbu) / $dbu)}] [llength [$block getInsts]]]

# ============================================================================
# Macros
# ============================================================================

set grid   [$tech getManufacturingGrid]
set halo   [expr {round($partition::macro_halo * $dbu)}]
set m4     [$tech findLayer M4]
set track  [$m4 getPitch]
set m4_tracks {}
foreach y [[$block findTrackGrid $m4] getGridY] {
  dict set m4_tracks $y 1
}
set macros {}
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict incr masters [[$inst getMaster] getName]
  }
}
verdict [expr {[dict get $masters fakeregfile_128x64] == 4 && [dict get $masters fakeregfile_32x46] == 8}] \
  "4 line and 8 tag macros ($masters)"

# Side of the macro that holds its signal pins, as placed
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {$x - [$box xMin] < [$box xMax] - $x} { incr west } else { incr east }
  }
  return [expr {$west > $east ? "west" : "east"}]
}

set core_left  [$core xMin]
set front_edge [expr {$core_left + $partition::front_fraction * [$core dx]}]
foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]

  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  verdict $inside "$name inside the core"
  verdict [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name on the manufacturing grid"
  verdict [expr {[$box xMin] >= $front_edge}] "$name in the east 60%"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"

  # M4 pins on M4 tracks
  set on_track 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin_box [$iterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {![dict exists $m4_tracks $y]} { set on_track 0 }
  }
  verdict $on_track "$name pins on M4 tracks"

  set flush [expr {[$core yMax] - [$box yMax] < $track || [$box yMin] - [$core yMin] < $track}]
  if {$master eq "fakeregfile_128x64"} {
    verdict $flush "$name flush with the core's north or south edge"
    verdict [expr {$orient eq "MY"}] "$name mirrored MY ($orient)"
    verdict [expr {[pin_side $inst] eq "east"}] "$name pins face east"
  } else {
    verdict [expr {$orient eq "R0"}] "$name not rotated ($orient)"
    verdict [expr {[pin_side $inst] eq "west"}] "$name pins face west"
  }

  # Keep-out: no standard cell within the halo
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > [$box xMin] - $halo + 1 && [$other_box xMin] < [$box xMax] + $halo - 1 &&
        [$other_box yMax] > [$box yMin] - $halo + 1 && [$other_box yMin] < [$box yMax] + $halo - 1} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "$name keep-out of [format %.2f [um $halo]] um holds no cell ($intruders)"
}

# Overlaps between macros
set overlaps 0
foreach a $macros {
  foreach b $macros {
    if {[$a getId] >= [$b getId]} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMax] > [$q xMin] && [$q xMax] > [$p xMin] && [$p yMax] > [$q yMin] && [$q yMax] > [$p yMin]} {
      incr overlaps
    }
  }
}
verdict [expr {$overlaps == 0}] "macros overlap nothing ($overlaps)"

# Bank shape: two stacked tag macros, the line macro abutting them on the east
set banks {}
foreach inst $macros {
  regexp {^(.*)\.(u_[a-z_]+)\.u_macro$} [$inst getName] -> bank wrapper
  dict set banks $bank $wrapper $inst
}
dict for {bank parts} $banks {
  set low  [[dict get $parts u_tag_low] getBBox]
  set high [[dict get $parts u_tag_high] getBBox]
  set line [[dict get $parts u_line] getBBox]
  set stacked [expr {[$low xMin] == [$high xMin] && [$low yMin] == [$high yMax]}]
  set beside  [expr {[$line xMin] == [$low xMax] && [$line yMin] == [$high yMin] && [$line yMax] == [$low yMax]}]
  verdict [expr {$stacked && $beside}] "$bank: tag macros stacked, line macro beside them"
}

# ============================================================================
# Pins
# ============================================================================

proc edge_of {bterm die} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

set half_x [expr {([$die xMin] + [$die xMax]) / 2}]
set wrong  {}
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  set edge  [edge_of $bterm $die]
  set box   [$bterm getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]

  set expected ""
  foreach {side patterns} $partition::pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $side }
    }
  }
  if {$name eq $partition::clock_pin} { set expected clock }

  set ok 0
  switch $expected {
    west       { set ok [expr {$edge eq "west"  && $layer eq $partition::pin_layer_west_east}] }
    east       { set ok [expr {$edge eq "east"  && $layer eq $partition::pin_layer_west_east}] }
    north_east { set ok [expr {$edge eq "north" && $x >= $half_x && $layer eq $partition::pin_layer_north_south}] }
    north_west { set ok [expr {$edge eq "north" && $x <= $half_x && $layer eq $partition::pin_layer_north_south}] }
    clock      { set ok [expr {$edge eq "north" && abs($x - $half_x) <= $track}] }
  }
  if {!$ok} { lappend wrong "$name ($edge, $layer)" }
}
verdict [expr {$unplaced == 0}] "every pin placed ($unplaced unplaced)"
verdict [expr {[llength $wrong] == 0}] "pins on their edges and layers ([llength $wrong] wrong[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}])"

# ============================================================================
# Layers
# ============================================================================

# Macros obstruct M1 to M4, so only M5 and M6 cross them.
foreach master_name {fakeregfile_128x64 fakeregfile_32x46} {
  set master [[ord::get_db] findMaster $master_name]
  set blocked {}
  foreach obstruction [$master getObstructions] {
    lappend blocked [[$obstruction getTechLayer] getName]
  }
  set blocked [lsort -unique $blocked]
  verdict [expr {$blocked eq {M1 M2 M3 M4}}] "$master_name obstructs M1 to M4 only ($blocked)"
}

set supply_layers {}
set supply_pin_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      lappend supply_layers [[$sbox getTechLayer] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend supply_pin_layers [[$pin_box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {[lindex [lsort $supply_layers] end] eq "M6"}] "power grid ends on M6 ($supply_layers)"
verdict [expr {[lsort -unique $supply_pin_layers] eq "M6"}] "supply pins on M6 ([lsort -unique $supply_pin_layers])"

set signal_pin_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend signal_pin_layers [[$pin_box getTechLayer] getName]
    }
  }
}
set signal_pin_layers [lsort -unique $signal_pin_layers]
set in_range 1
foreach layer $signal_pin_layers {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < [[$tech findLayer M2] getRoutingLevel] || $level > [[$tech findLayer M6] getRoutingLevel]} {
    set in_range 0
  }
}
verdict $in_range "signal pins within M2 to M6 ($signal_pin_layers)"

# ============================================================================
# Scan chains
# ============================================================================

set scan_master $partition::scan_master
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $scan_master} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $name]} {
    incr plain
  }
}
verdict [expr {$plain == 0}] "every flop is a scan flop ($plain plain flops)"

# Loads of a net behind buffers and inverters
proc scan_loads {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$master eq $::scan_master && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend todo $out }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
    }
  }
  return $found
}

# Port behind a net through buffers, inverters and clock gates, with the
# number of inversions on the way
proc root_port {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $inversions] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return {}
    }
  }
  return {}
}

proc clock_root {net} {
  return [lindex [root_port $net] 0]
}

set lengths {}
for {set index 0} {$index < $partition::scan_chains} {incr index} {
  set in_port  [$block findBTerm "$partition::scan_inputs\[$index\]"]
  set out_name "$partition::scan_outputs\[$index\]"
  if {$in_port eq "NULL"} {
    verdict 0 "chain $index has an input port"
    continue
  }
  set net    [$in_port getNet]
  set length 0
  set clocks {}
  set last   ""
  set ended  ""
  set broken ""
  while {$ended eq "" && $broken eq ""} {
    set loads [scan_loads $net]
    set next_flops [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [lindex $load 1] : [continue]}}]
    set scan_ports [lmap load $loads {
      expr {[lindex $load 0] eq "port" && [string match "$partition::scan_outputs*" [[lindex $load 1] getName]] ? [[lindex $load 1] getName] : [continue]}
    }]
    if {[llength $next_flops] == 1 && [llength $scan_ports] == 0} {
      set flop [lindex $next_flops 0]
      set name [$flop getName]
      if {![dict exists $flops $name] || [dict get $flops $name]} {
        set broken "flop $name reached twice"
        break
      }
      dict set flops $name 1
      set enable [root_port [[$flop findITerm SE] getNet]]
      if {[lindex $enable 0] ne $partition::scan_enable || [lindex $enable 1] % 2} { set broken "$name has no scan enable" }
      lappend clocks [clock_root [[$flop findITerm CLK] getNet]]
      set last $name
      incr length
      set net [[$flop findITerm QN] getNet]
    } elseif {[llength $next_flops] == 0 && $scan_ports eq [list $out_name]} {
      set ended $out_name
    } else {
      set broken "net [$net getName] reaches [llength $next_flops] flops and scan ports {$scan_ports}"
    }
  }
  set clocks [lsort -unique $clocks]
  verdict [expr {$broken eq ""}] "chain $index runs from scan_in\[$index\] to $out_name, $length flops $broken"
  verdict [expr {[llength $clocks] == 1}] "chain $index has one clock ($clocks)"
  verdict [expr {![regexp {(^|\.)stage_1\$} $last]}] "chain $index does not end on a synchronizer's first stage ($last)"
  lappend lengths $length
}
set missing [llength [lmap {name seen} $flops {expr {$seen ? [continue] : $name}}]]
verdict [expr {$missing == 0}] "every scan flop is in a chain ($missing left out)"
if {[llength $lengths]} {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict [expr {$longest - $shortest <= 0.05 * $longest + 2}] "chains balanced ($lengths)"
}

# ============================================================================
# Placement
# ============================================================================

set legal [expr {![catch {check_placement} message]}]
verdict $legal "placement legal"

# ============================================================================
# Top settings and floorplan
# ============================================================================

namespace eval top {
  source $::flow_dir/sfb_top/settings.tcl
}
verdict [expr {$top::min_routing_layer eq "M2"}] "top routing starts at M2 ($top::min_routing_layer)"
verdict [expr {$top::max_routing_layer eq "M7"}] "top routing ends at M7 ($top::max_routing_layer)"
verdict [expr {$top::channel_width <= 10.0}] "top channels at most 10 um ($top::channel_width)"

set top_odb $build_dir/sfb_top/2_floorplan.odb
if {![file exists $top_odb]} {
  puts "info  $top_odb not built: top settings only"
} else {
  set top_db [odb::dbDatabase_create]
  odb::read_db $top_db $top_odb
  set block [[$top_db getChip] getBlock]
  set die   [$block getDieArea]
  set partitions [lsort -integer -decreasing -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "sfb_partition" ? [list [[$inst getBBox] yMin] $inst] : [continue]}
  }]]
  verdict [expr {[llength $partitions] == 8}] "top holds 8 partitions"
  set previous ""
  set column 1
  set channels {}
  foreach item $partitions {
    set box [[lindex $item 1] getBBox]
    if {$previous ne "" && [$box xMin] != [$previous xMin]} { set column 0 }
    if {$previous ne ""} { lappend channels [format %.3f [um [expr {[$previous yMin] - [$box yMax]}]]] }
    set previous $box
  }
  verdict $column "partitions in one column"
  set equal [expr {[llength [lsort -unique $channels]] == 1}]
  set width [lindex $channels 0]
  verdict [expr {$equal && $width <= $top::channel_width && $width > $top::channel_width - 0.048}] \
    "channels equal, at most $top::channel_width um and within one track of it ($channels)"
  set first [[lindex $partitions 0 1] getName]
  verdict [string match "*0" $first] "partition 0 at the north ($first)"

  # Slice k of a partition bus leaves beside partition k.
  set ranges {}
  foreach item $partitions {
    set inst [lindex $item 1]
    regexp {(\d+)$} [$inst getName] -> index
    dict set ranges $index [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
  set column_top [lindex [dict get $ranges 0] 1]
  set widths {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus bit]} { dict incr widths $bus }
  }
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set edge [edge_of $bterm $die]
    set box  [$bterm getBBox]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set bus  $name
    set bit  0
    regexp {^(.*)\[(\d+)\]$} $name -> bus bit
    set ok 1
    if {[lsearch -exact $top::west_buses $bus] >= 0 || [lsearch -exact $top::east_buses $bus] >= 0} {
      set side [expr {[lsearch -exact $top::west_buses $bus] >= 0 ? "west" : "east"}]
      set index [expr {$bit / ([dict get $widths $bus] / $top::partition_count)}]
      lassign [dict get $ranges $index] low high
      set ok [expr {$edge eq $side && $y >= $low && $y <= $high}]
    } elseif {[string match l2_* $name]} {
      set ok [expr {$edge eq "east" && $y >= $column_top}]
    } elseif {[string match scan_* $name]} {
      set ok [expr {$edge eq "south"}]
    } else {
      set ok [expr {$edge eq "north"}]
    }
    if {!$ok} { lappend wrong "$name ($edge)" }
  }
  verdict [expr {[llength $wrong] == 0}] "top pins on their edges ([llength $wrong] wrong[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}])"
}

# ============================================================================
# Verdict
# ============================================================================

puts "check_floorplan: [expr {$checks - $failures}] passed, $failures failed"
if {$failures} {
  exit 1
}

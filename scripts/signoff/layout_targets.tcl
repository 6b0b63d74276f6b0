# ============================================================================
# layout_targets.tcl
# Floorplan, pin and threshold targets of the routed levels
# ============================================================================

set partition_odb $::env(PARTITION_ODB)
set top_odb       $::env(TOP_ODB)

set target_utilization  52.0
set utilization_margin  [expr {[info exists ::env(UTILIZATION_MARGIN)] ? $::env(UTILIZATION_MARGIN) : 1.0}]
set target_aspect       2.0
set max_channel_um      10.0
set max_slvt_pct        28.0
set partition_count     8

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

proc load {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area_um2 {block box} {
  return [expr {[um $block [$box dx]] * [um $block [$box dy]]}]
}

# Fill, taps and decap carry no logic.
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
                [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc edge_of {bterm die} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

proc center_y {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc center_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Share of logic cells in SLVT, and the counts
proc slvt_share {block} {
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $slvt $cells]
}

# Signal pins whose names match none of the patterns are left out.
proc pins_of {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

proc all_on_edge {pins die edge} {
  set wrong {}
  foreach bterm $pins {
    if {[edge_of $bterm $die] ne $edge} { lappend wrong [$bterm getName] }
  }
  return $wrong
}

# Signal pins with any shape beyond the outline
proc pins_outside {block die} {
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend wrong [$bterm getName]
    }
  }
  return $wrong
}

# Pin and obstruction rectangles of an abstract beyond its SIZE; a missing
# or unread abstract gives one entry that says so.
proc abstract_outside {lef_file} {
  if {![file readable $lef_file]} { return [list "no abstract $lef_file"] }
  set file [open $lef_file]
  set text [read $file]
  close $file
  if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    return [list "no SIZE in $lef_file"]
  }
  set wrong {}
  set rects 0
  foreach {line x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text] {
    incr rects
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} { lappend wrong [string trim $line] }
  }
  if {$rects == 0} { return [list "no RECT in $lef_file"] }
  return $wrong
}

proc describe {wrong} {
  return "[llength $wrong] wrong[expr {[llength $wrong] ? ": [lrange $wrong 0 3]" : ""}]"
}

foreach file [list $partition_odb $top_odb] {
  if {![file exists $file]} {
    verdict 0 "layout database $file exists"
  }
}

# ============================================================================
# Partition
# ============================================================================

if {[file exists $partition_odb]} {
  set block [load $partition_odb]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]

  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![physical_only $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / [area_um2 $block $core]}]
  verdict [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
    [format "partition utilization %.2f%% (cells %.0f, macros %.0f over a core of %.0f um2; %.0f +- %.1f)" \
       $utilization $cell_area $macro_area [area_um2 $block $core] $target_utilization $utilization_margin]

  set grid  [[$block getTech] getManufacturingGrid]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs([$die dx] - $target_aspect * [$die dy]) <= $grid}] \
    [format "partition outline %.3f x %.3f um, aspect %.4f (2:1)" [um $block [$die dx]] [um $block [$die dy]] $ratio]

  # Pin sides
  set half_x [expr {([$die xMin] + [$die xMax]) / 2}]
  verdict [expr {[llength [pins_of $block req_*]] > 0 && [llength [all_on_edge [pins_of $block req_*] $die west]] == 0}] \
    "partition req_* on the west edge ([describe [all_on_edge [pins_of $block req_*] $die west]])"
  verdict [expr {[llength [pins_of $block cpl_*]] > 0 && [llength [all_on_edge [pins_of $block cpl_*] $die east]] == 0}] \
    "partition cpl_* on the east edge ([describe [all_on_edge [pins_of $block cpl_*] $die east]])"
  set wrong {}
  foreach bterm [pins_of $block evict_*] {
    if {[edge_of $bterm $die] ne "north" || [center_x $bterm] < $half_x} { lappend wrong [$bterm getName] }
  }
  verdict [expr {[llength $wrong] == 0}] "partition evict_* on the north edge, east half ([describe $wrong])"
  set wrong {}
  foreach bterm [pins_of $block {core_rst_n flush_* cfg_* scan_*}] {
    if {[edge_of $bterm $die] ne "north" || [center_x $bterm] > $half_x} { lappend wrong [$bterm getName] }
  }
  verdict [expr {[llength $wrong] == 0}] "partition core_rst_n, flush_*, cfg_*, scan_* on the north edge, west half ([describe $wrong])"
  set wrong [pins_outside $block $die]
  verdict [expr {[llength $wrong] == 0}] "partition pins inside the outline ([describe $wrong])"
  set wrong [abstract_outside [file dirname $partition_odb]/views/sfb_partition.lef]
  verdict [expr {[llength $wrong] == 0}] "partition abstract's pins and obstructions inside its size ([describe $wrong])"

  lassign [slvt_share $block] slvt cells
  set partition_slvt  $slvt
  set partition_cells $cells
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  verdict [expr {$cells > 0 && $share <= $max_slvt_pct}] \
    [format "partition SLVT %.2f%% of cells (%d of %d; at most %.0f%%)" $share $slvt $cells $max_slvt_pct]
}

# ============================================================================
# Top
# ============================================================================

if {[file exists $top_odb]} {
  set block [load $top_odb]
  set die   [$block getDieArea]

  # Column of partitions, north to south
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sfb_partition"} {
      lappend partitions [list [[$inst getBBox] yMax] $inst]
    }
  }
  set partitions [lmap item [lsort -integer -decreasing -index 0 $partitions] {lindex $item 1}]
  set names [lmap inst $partitions {$inst getName}]
  set expected {}
  for {set index 0} {$index < $partition_count} {incr index} { lappend expected u_partition_$index }
  verdict [expr {$names eq $expected}] "top partitions north to south in order ($names)"

  set column 1
  set channels {}
  set previous ""
  foreach inst $partitions {
    set box [$inst getBBox]
    if {$previous ne ""} {
      if {[$box xMin] != [$previous xMin] || [$box xMax] != [$previous xMax]} { set column 0 }
      lappend channels [format %.3f [um $block [expr {[$previous yMin] - [$box yMax]}]]]
    }
    set previous $box
  }
  verdict [expr {[llength $partitions] == $partition_count && $column}] "top partitions in one column"
  set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : -1}]
  set narrowest [expr {[llength $channels] ? [tcl::mathfunc::min {*}$channels] : -1}]
  verdict [expr {[llength $channels] == $partition_count - 1 && $widest <= $max_channel_um && $narrowest > 0}] \
    "top channels $channels um (at most $max_channel_um)"

  # Bus slices in partition order, north to south, on their edges
  proc slice_order {block die edge buses count} {
    set ranges {}
    set wrong {}
    foreach bus $buses {
      set bits [lsort -integer [lmap bterm [pins_of $block [list "$bus\\\[*\\\]"]] {
        regexp {\[(\d+)\]$} [$bterm getName] -> bit
        set bit
      }]]
      set width [llength $bits]
      if {$width == 0 || $width % $count} {
        lappend wrong "$bus width $width"
        continue
      }
      foreach bterm [pins_of $block [list "$bus\\\[*\\\]"]] {
        regexp {\[(\d+)\]$} [$bterm getName] -> bit
        set slice [expr {$bit / ($width / $count)}]
        if {[edge_of $bterm $die] ne $edge} { lappend wrong [$bterm getName] }
        set y [center_y $bterm]
        if {[dict exists $ranges $slice]} {
          lassign [dict get $ranges $slice] low high
          dict set ranges $slice [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
        } else {
          dict set ranges $slice [list $y $y]
        }
      }
    }
    for {set slice 1} {$slice < $count} {incr slice} {
      if {![dict exists $ranges $slice] || ![dict exists $ranges [expr {$slice - 1}]]} continue
      if {[lindex [dict get $ranges $slice] 1] >= [lindex [dict get $ranges [expr {$slice - 1}]] 0]} {
        lappend wrong "slice $slice not south of slice [expr {$slice - 1}]"
      }
    }
    return [list $wrong $ranges]
  }

  set west_buses {req_valid req_ready req_tag req_map req_lane_mask req_u req_v req_lod req_aniso req_axis_u req_axis_v}
  set east_buses {cpl_valid cpl_tag}
  lassign [slice_order $block $die west $west_buses $partition_count] wrong ranges
  verdict [expr {[llength $wrong] == 0}] "top req_* on the west edge, partition 0 to 7 north to south ([describe $wrong])"
  lassign [slice_order $block $die east $east_buses $partition_count] wrong ranges
  verdict [expr {[llength $wrong] == 0}] "top cpl_* on the east edge, partition 0 to 7 north to south ([describe $wrong])"

  set cpl_top [tcl::mathfunc::max {*}[concat -1 [lmap bterm [pins_of $block cpl_*] {center_y $bterm}]]]
  set wrong {}
  foreach bterm [pins_of $block l2_*] {
    if {[edge_of $bterm $die] ne "east" || [center_y $bterm] <= $cpl_top} { lappend wrong [$bterm getName] }
  }
  verdict [expr {[llength [pins_of $block l2_*]] > 0 && [llength $wrong] == 0}] "top l2_* on the east edge, north of every cpl_* pin ([describe $wrong])"

  set wrong [all_on_edge [pins_of $block {apb_* core_clk core_rst_n}] $die north]
  verdict [expr {[llength [pins_of $block apb_*]] > 0 && [llength $wrong] == 0}] "top apb_*, core_clk, core_rst_n on the north edge ([describe $wrong])"
  set wrong [all_on_edge [pins_of $block scan_*] $die south]
  verdict [expr {[llength $wrong] == 0}] "top scan_* on the south edge ([describe $wrong])"
  set wrong [pins_outside $block $die]
  verdict [expr {[llength $wrong] == 0}] "top pins inside the outline ([describe $wrong])"
  set wrong [abstract_outside [file rootname $top_odb].lef]
  verdict [expr {[llength $wrong] == 0}] "top abstract's pins and obstructions inside its size ([describe $wrong])"

  lassign [slvt_share $block] slvt cells
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  verdict [expr {$cells > 0 && $share <= $max_slvt_pct}] \
    [format "top SLVT %.2f%% of its own cells (%d of %d; at most %.0f%%)" $share $slvt $cells $max_slvt_pct]
  if {[info exists partition_cells] && $partition_cells > 0} {
    set total_slvt  [expr {$slvt + $partition_count * $partition_slvt}]
    set total_cells [expr {$cells + $partition_count * $partition_cells}]
    set share [expr {100.0 * $total_slvt / $total_cells}]
    verdict [expr {$share <= $max_slvt_pct}] \
      [format "die SLVT %.2f%% of cells (%d of %d; at most %.0f%%)" $share $total_slvt $total_cells $max_slvt_pct]
  }
}

# ============================================================================
# Verdict
# ============================================================================

puts "layout_targets: [expr {$checks - $failures}] passed, $failures failed"
if {$failures} {
  exit 1
}

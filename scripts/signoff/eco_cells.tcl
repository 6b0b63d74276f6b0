# ============================================================================
# eco_cells.tcl
# Cells added or moved by the functional ECO
# ============================================================================

set start_odb $::env(ECO_START_ODB)
set final_odb $::env(ECO_FINAL_ODB)
set limit     [expr {[info exists ::env(ECO_CELL_LIMIT)] ? $::env(ECO_CELL_LIMIT) : 300}]

proc load {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# Fill is not counted, since the ECO refills the rows that it touched.
proc cells {block} {
  set places {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] $master]
  }
  return $places
}

set start [cells [load $start_odb]]
set final [cells [load $final_odb]]

set added   0
set moved   0
set removed 0
set resized 0
dict for {name place} $final {
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  set before [dict get $start $name]
  if {[lrange $before 0 2] ne [lrange $place 0 2]} {
    incr moved
    puts "moved    $name [lrange $before 0 2] to [lrange $place 0 2]"
  }
  if {[lindex $before 3] ne [lindex $place 3]} {
    incr resized
  }
}
dict for {name place} $start {
  if {![dict exists $final $name]} {
    incr removed
  }
}

set changed [expr {$added + $moved}]
set text "eco_cells: $added added, $moved moved, $removed removed, $resized resized, limit $limit on added and moved"
if {$changed <= $limit} {
  puts "pass  $text"
} else {
  puts "FAIL  $text"
}

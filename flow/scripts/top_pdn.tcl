# ============================================================================
# top_pdn.tcl
# Top power grid from M1 to M7
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries
read_db $build_dir/2_floorplan.odb

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails and M5 and M6 straps serve the top's own rows. The M7 straps run
# over the whole column.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6

# The M7 straps are placed by their distance from the partitions' vertical
# centre line, in steps of one strap and space. Sign-off draws a partition's
# current at the middle of its M6 pins, so most of it rises through the
# centre group. The repeated straps serve the top's own rows and the rest
# of each pin.
set block    [ord::get_db_block]
set die      [$block getDieArea]
set left     [micron [[$block getCoreArea] xMin]]
set centre_x 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [$inst getBBox]
  set centre_x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set step [expr {$m7_width + $m7_spacing}]
foreach {net position} $m7_repeat {
  set offset [expr {fmod($centre_x + $position * $step - $left, $m7_pitch)}]
  add_pdn_stripe -grid core -layer M7 -nets $net -width $m7_width -pitch $m7_pitch \
    -offset [format %.3f [expr {$offset < 0 ? $offset + $m7_pitch : $offset}]]
}
foreach {net position} $m7_centre {
  add_pdn_stripe -grid core -layer M7 -nets $net -width $m7_width -pitch [micron [$die xMax]] \
    -offset [format %.3f [expr {$centre_x + $position * $step - $left}]]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ============================================================================
# Partitions
# ============================================================================

# Each partition's M6 pins are joined from the M7 straps above them.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells $partition_master -halo [list $partition_halo $pdn_halo_y $partition_halo $pdn_halo_y]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# A core M5 strap that came down a channel onto a partition's M5 pin left
# the router no access to it (DRT-0073). Each north-edge and south-edge pin
# gets an M5 obstruction over the channel beside it while the grid is
# built, so no strap comes near it, and the obstructions go afterwards.
set m5    [[ord::get_db_tech] findLayer M5]
set clearance [dbu 0.072]
set channel_height [dbu [expr {$channel_width + 2.0}]]
set pin_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set top_edge    [[$inst getBBox] yMax]
  set bottom_edge [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer ne $m5} continue
      if {[$rect yMax] >= $top_edge} {
        set low $top_edge
        set high [expr {$top_edge + $channel_height}]
      } elseif {[$rect yMin] <= $bottom_edge} {
        set low [expr {max(0, $bottom_edge - $channel_height)}]
        set high $bottom_edge
      } else continue
      lappend pin_keepouts [odb::dbObstruction_create $block $m5 \
        [expr {[$rect xMin] - $clearance}] $low [expr {[$rect xMax] + $clearance}] $high]
    }
  }
}
puts "pdn: [llength $pin_keepouts] partition pins kept clear of M5 straps"

# The partitions' routing abstract leaves out their M6 obstruction, which
# the global router would extend to M7. M6 is obstructed over each
# partition here instead, before the grid is built. Obstructed after it,
# the core grid's M6 straps ran through the partitions over their own M6
# wiring and shorted the supplies in the merged GDS. The macro grid's vias
# onto the partitions' M6 pins are made all the same.
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

pdngen

foreach obstruction $pin_keepouts {
  odb::dbObstruction_destroy $obstruction
}

# ============================================================================
# Supply pins
# ============================================================================

# The chip's M8 straps cross the M7 straps every m8_pitch for each net. The
# supply pins are these crossings, each as wide as the M7 strap and as tall
# as the M8 strap, so that the abstract shows where the chip lands on the
# grid, and sign-off feeds the grid there and nowhere else.
set m7 [[ord::get_db_tech] findLayer M7]
foreach name {VDD VSS} first [list $m8_offset [expr {$m8_offset + $m8_pitch / 2}]] {
  set net   [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      set half [expr {[dbu $m8_width] / 2}]
      for {set y [dbu $first]} {$y + $half <= [$box yMax]} {incr y [dbu $m8_pitch]} {
        if {$y - $half < [$box yMin]} continue
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m7 [$box xMin] [expr {$y - $half}] [$box xMax] [expr {$y + $half}]
        $pin setPlacementStatus FIRM
        incr count
      }
    }
  }
  puts "pdn: $count $name pins where the chip's M8 crosses the M7 straps"
}

save_stage 2_pdn

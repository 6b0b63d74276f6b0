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
# over the whole column and are the pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pins
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_stripe -grid core -layer M7 {*}$strap_m7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ============================================================================
# Partitions
# ============================================================================

# Each partition's M6 pins are joined from the M7 straps above them.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells $partition_master -halo [lrepeat 4 $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# A core M5 strap that came down a channel onto a partition's M5 pin left
# the router no access to it (DRT-0073). Each north-edge pin gets an M5
# obstruction over the channel above it while the grid is built, so no
# strap comes near it, and the obstructions go afterwards.
set block [ord::get_db_block]
set m5    [[ord::get_db_tech] findLayer M5]
set clearance [dbu 0.072]
set channel_height [dbu [expr {$channel_width + 2.0}]]
set pin_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set top_edge [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer ne $m5 || [$rect yMax] < $top_edge} continue
      lappend pin_keepouts [odb::dbObstruction_create $block $m5 \
        [expr {[$rect xMin] - $clearance}] $top_edge \
        [expr {[$rect xMax] + $clearance}] [expr {$top_edge + $channel_height}]]
    }
  }
}
puts "pdn: [llength $pin_keepouts] partition pins kept clear of M5 straps"

pdngen

foreach obstruction $pin_keepouts {
  odb::dbObstruction_destroy $obstruction
}

# The partitions' routing abstract leaves out their M6 obstruction, which
# the global router would extend to M7. M6 is obstructed over each
# partition here instead, after the grid's M7-M6 vias are in.
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

save_stage 2_pdn

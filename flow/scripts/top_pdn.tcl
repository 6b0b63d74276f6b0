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

pdngen

save_stage 2_pdn

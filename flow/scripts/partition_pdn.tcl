# ============================================================================
# partition_pdn.tcl
# Partition power grid from M1 to M6
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries
read_db $build_dir/2_scan.odb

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

# Rails on M1 and M2, upright M5 straps and M6 straps that are the pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pins
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# Macros
# ============================================================================

# The register files have M4 supply straps, crossed by M5 straps of their
# own that join the core grid's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_32x46} -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 {*}$macro_strap_m5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

save_stage 2_pdn

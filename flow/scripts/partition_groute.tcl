# ============================================================================
# partition_groute.tcl
# Partition global routing and repair on its parasitics
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/partition_stage.tcl

load_routed_stage 4_cts func placement

# ============================================================================
# Global routing
# ============================================================================

# M2 carries the pin access of the rails' neighbours, so it keeps more room.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route \
  -congestion_iterations   $groute_iterations \
  -congestion_report_file  $build_dir/reports/5_1_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
puts "groute: [slack_line {after global routing}]"

# ============================================================================
# Repair
# ============================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
trim_hold_buffers global_routing $trim_setup_floor $trim_hold_floor
repair_shift_hold global_routing

global_route -start_incremental
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt

# ASAP7's technology LEF carries no antenna rules, so this finds nothing
# today and stays for a kit that has them.
repair_antennas
check_antennas

estimate_parasitics -global_routing
puts "groute: [slack_line {after repair}]"
report_stage_summary 5_1_grt

save_stage 5_1_grt

# ============================================================================
# partition_droute.tcl
# Partition detailed routing
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries
read_db $build_dir/5_1_grt.odb
set_flow_environment

if {![grt::have_routes]} {
  error "droute: 5_1_grt.odb holds no global routes"
}

# ============================================================================
# Detailed routing
# ============================================================================

# The routing layers are the stage's own (set_routing_layers), so no wire
# goes above M6, which the top crosses on M7.
detailed_route \
  -output_drc            $build_dir/reports/5_route_drc.rpt \
  -droute_end_iter       $droute_iterations \
  -drc_report_iter_step  10 \
  -verbose 1

check_antennas -report_file $build_dir/reports/5_route_antennas.rpt
if {![design_is_routed]} {
  error "droute: nets are left unrouted"
}

save_stage 5_route

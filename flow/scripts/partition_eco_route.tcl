# ============================================================================
# partition_eco_route.tcl
# Routing of an ECO's edited nets, with every other net held
# ============================================================================

# The DEF of this session holds every routed net as special wiring
# (flow/scripts/def_held_nets.py), which the routers leave as it is, so
# that they route only the nets that the edit left without wires and those
# freed after an earlier round.
source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries
read_def $build_dir/$::env(ECO_STAGE)_held.def
set_flow_environment

foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route \
  -congestion_iterations   $groute_iterations \
  -congestion_report_file  $build_dir/reports/$::env(ROUND)_congestion.rpt \
  -verbose

# The markers that stay after a dozen passes lie against held wiring, which
# the router cannot move (eight, then four, from the sixth pass of the first
# trial, run partition_eco_held); the round's nets and the held nets that
# the markers name are routed again in the next round.
set eco_droute_iterations 12
detailed_route \
  -output_drc            $build_dir/reports/$::env(ROUND)_drc.rpt \
  -droute_end_iter       $eco_droute_iterations \
  -verbose 1

write_def $build_dir/$::env(ECO_STAGE)_routed.def

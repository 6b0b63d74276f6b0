# ============================================================================
# partition_eco_check.tcl
# The detailed router's own check of a spliced ECO route
# ============================================================================

# In the routing rounds every untouched net is special wiring, and the
# router does not keep the corner-to-corner spacing rule of M2 and M3
# against special wiring. With the round's nets spliced back among the
# held ones, all of them ordinary nets again, the router's checker judges
# every rule between them; the nets that its markers name are routed again
# in the next round (flow/scripts/eco_held_route.sh).
source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries
read_def $build_dir/$::env(ECO_STAGE)_candidate.def
set_flow_environment

drt::check_drc -output_file $build_dir/reports/$::env(ROUND)_check.rpt

# ============================================================================
# top_route.tcl
# Global and detailed routing of the top to M7
# ============================================================================

source $::env(FLOW_DIR)/scripts/top_load.tcl

set ::clock_tree_built 1
load_top_stage 4_cts func
set block [ord::get_db_block]

# ============================================================================
# Global routing
# ============================================================================

set_top_routing_adjustments

# The partition clock trunk and its spines run about 100 um a stage on M7.
# In run sfb_top_relays the north spine's nets carried 17 to 19 fF of
# coupling to their neighbours and the south spine's 1 to 2 fF, so that the
# extracted south spine clocked partitions 4 to 7 and their relays about
# 50 ps earlier than the estimate by which the tree was balanced. The
# trunk's nets take three times the default spacing.
create_ndr -name clock_trunk -spacing {M4:M7 *3}
set trunk_nets 0
foreach net [$block getNets] {
  if {![regexp {^clock_(trunk_\d+|split|north_\d+|south_\d+)_out$} [$net getName]]} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_nets
}
puts "route: $trunk_nets trunk nets at three times the M4 to M7 spacing"

global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/5_global_route_congestion.rpt

# ============================================================================
# Repair on global routes
# ============================================================================

# Setup and hold only. repair_design on the global routes ran over 15
# minutes without ending its first pass while the channels overflowed, and
# the clock-tree stage has repaired slew already.
if {$route_repair} {
  estimate_parasitics -global_routing
  repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin $setup_margin
  exclude_placement_view_hold
  repair_hold_off_setup_paths $hold_margin
  repair_shift_hold global_routing
  puts "route: [move_into_bands] cells moved off the partitions"
  detailed_placement -max_displacement $legal_displacement -disallow_one_site_gaps
  # The first pass leaves about 11 gcells over capacity on M2, M4 and M6
  # beside the northern relays, which the detailed router resolves. The
  # incremental pass stopped on them (GRT-0232) even with -allow_congestion,
  # so the repaired placement is routed again from the start (under two
  # minutes).
  global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $build_dir/reports/5_global_route_repaired.rpt
  global_connect
}

estimate_parasitics -global_routing
puts [format "route: after global routing, setup WNS %.1f ps, hold WNS %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route \
  -droute_end_iter $route_iterations -output_drc $build_dir/reports/5_route_drc.rpt -verbose 1

save_stage 5_route

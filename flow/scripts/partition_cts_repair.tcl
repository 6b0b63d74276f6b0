# ============================================================================
# partition_cts_repair.tcl
# Partition timing repair with the built tree
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/partition_stage.tcl

load_routed_stage 4_1_cts func placement
puts "cts: [slack_line {after the tree}]"

# ============================================================================
# Timing repair
# ============================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp

unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

repair_shift_hold placement
set_dont_use [get_lib_cells $hold_cells]

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "cts: [slack_line {after repair}]"
report_stage_summary 4_cts

save_stage 4_cts

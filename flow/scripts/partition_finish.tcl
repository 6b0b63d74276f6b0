# ============================================================================
# partition_finish.tcl
# Partition fill, final database and extraction
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries
read_db $build_dir/5_route.odb
set_flow_environment

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
check_placement -verbose
global_connect

# ============================================================================
# Final views of the layout
# ============================================================================

# Database and DEF are written before extraction, which drops the router's
# patches.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v

# ============================================================================
# Extraction
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/$extraction_rules
write_spef $build_dir/6_final.spef

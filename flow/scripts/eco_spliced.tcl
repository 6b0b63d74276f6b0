# ============================================================================
# eco_spliced.tcl
# Reading and fill of an ECO's spliced routing
# ============================================================================

# An ECO's edited database with the routed wires of its edited nets spliced
# in (flow/scripts/eco_held_route.sh). A database read from a DEF has no
# global connection rules, so the partition's supply rules
# (flow/scripts/partition_pdn.tcl) are given again: without them the
# sign-off found 530,044 supply pins on no net of their kind (run
# sfb_partition_eco8). Every net must be routed.
proc read_spliced_stage {def_file antenna_report} {
  read_libraries
  read_def $def_file
  set_flow_environment
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_antennas -report_file $antenna_report
  if {![design_is_routed]} {
    error "eco: nets are left unrouted in $def_file"
  }
}

# Fill cells, and the database and DEF of the stage
proc fill_and_save {stage} {
  global fill_cells build_dir
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  save_stage $stage
  write_def $build_dir/$stage.def
}

# Extraction of the stage, and its functional timing on the new parasitics
# at SS and FF, read before the constraints as load_routed_stage does
proc extract_and_time {stage} {
  global build_dir flow_dir level platform extraction_rules clock_wire_layer clock_slew_limit
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/$extraction_rules
  write_spef $build_dir/$stage.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$stage.spef
  }
  set_wire_rc -clock -layer $clock_wire_layer
  set ::clock_tree_built 1
  read_sdc $flow_dir/constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  set_max_transition $clock_slew_limit -clock_path [get_clocks core_clk]
}

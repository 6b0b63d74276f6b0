# ============================================================================
# top_views.tcl
# Top timing model of one corner
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set corner         $::env(CORNER)
set views_dir      $::env(VIEWS_DIR)
set partition_view $::env(PARTITION_VIEW)

# ============================================================================
# Libraries of one corner
# ============================================================================

# One corner a session, since with several loaded every model takes the
# slow corner's clock-to-output.
define_corners $corner
foreach vt $vt_flavors {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz
                 OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT_$corner] $group]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $partition_view

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $extra_lefs {
  read_lef [file join [file dirname $build_dir] $lef]
}

# The final database: the timing ECO's output
set source_stage [expr {[info exists ::env(SOURCE_STAGE)] ? $::env(SOURCE_STAGE) : "7_eco"}]
read_db $build_dir/$source_stage.odb
read_spef $build_dir/$source_stage.spef

# ============================================================================
# Constraints
# ============================================================================

# The SDC copy has no driving cell, which the model would count into every
# arc from a clock port. The scan enable is free, so that the model keeps
# both the functional and the shift arcs.
set ::clock_tree_built 1
read_sdc $views_dir/$design_name.views.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# View
# ============================================================================

file mkdir $views_dir
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $views_dir/${design_name}_$corner.lib

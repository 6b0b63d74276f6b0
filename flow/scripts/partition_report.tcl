# ============================================================================
# partition_report.tcl
# Partition timing after the tree, in one mode
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/partition_stage.tcl

set stage      $::env(STAGE_NAME)
set mode       $::env(MODE)
set parasitics $::env(PARASITICS)

load_routed_stage $stage $mode $parasitics

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift the scan enable is held at the scan flops alone.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $scan_enable]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name == $scan_master" *] -filter "name == SE"]
}

if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  error "report: check_setup failed in $mode"
}

# ============================================================================
# Summary and worst paths
# ============================================================================

report_stage_summary ${stage}_$mode

set report [open $build_dir/reports/${stage}_${mode}_summary.rpt a]
puts $report "\nworst setup endpoints at SS, one path each:\n[worst_paths 10]"
close $report

report_checks -path_delay max -scenes SS -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 >> $build_dir/reports/${stage}_${mode}_summary.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1 \
  >> $build_dir/reports/${stage}_${mode}_summary.rpt

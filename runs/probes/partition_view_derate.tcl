# ============================================================================
# partition_view_derate.tcl
# Probe run partition_view_derate_probe: hold that req_valid needs at FF in the
# partition's own session, with the views SDC's derates, without them, and with
# a 39 ps clock slew. Run with LEVEL=sfb_partition FLOW_DIR=flow
# BUILD_DIR=build/sfb_partition THREADS=2 openroad -exit runs/probes/partition_view_derate.tcl
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
set corner FF
define_corners $corner
foreach vt $vt_flavors {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT_$corner] $group]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} { read_liberty $platform/lib/NLDM/$macro.lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeregfile_128x64 fakeregfile_32x46} { read_lef $platform/lef/$macro.lef }
read_db $build_dir/7_eco.odb
read_spef $build_dir/7_eco.spef
set ::clock_tree_built 1
read_sdc $build_dir/views/$design_name.views.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
set_clock_latency -source 0 [all_clocks]
set_input_delay -clock core_clk 0 [get_ports req_valid]
puts "== ideal clock slew"
report_checks -path_delay min -from [get_ports req_valid] -to [get_pins u_request_buffer.req_ready\$_SDFF_PN0_/D] -fields {slew cap}

# The derates set to 1
foreach k {-cell_delay -net_delay} { set_timing_derate -early 1.0 $k; set_timing_derate -late 1.0 $k }
foreach k {-early -late} { set_timing_derate $k 1.0 -cell_delay [get_lib_cells */fakeregfile_*] }
puts "== without derates"
report_checks -path_delay min -from [get_ports req_valid] -to [get_pins u_request_buffer.req_ready\$_SDFF_PN0_/D] -fields {slew cap}
# The views SDC's derates again
foreach k {-cell_delay -net_delay} { set_timing_derate -early 0.95 $k; set_timing_derate -late 1.05 $k }
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]
set_input_transition 39 [get_ports core_clk]
puts "== 39 ps at the clock pin"
report_checks -path_delay min -from [get_ports req_valid] -to [get_pins u_request_buffer.req_ready\$_SDFF_PN0_/D] -fields {slew cap}

# ============================================================================
# top_early_view.tcl
# Partition timing view from its placed database
# ============================================================================

set platform   $::env(FLOW_HOME)/platforms/asap7
set flow_dir   $::env(FLOW_DIR)
set corner     $::env(CORNER)
set source_db  $::env(SOURCE_DB)
set output_dir $::env(OUTPUT_DIR)
set_thread_count $::env(THREADS)

suppress_message STA 1212
suppress_message STA 1111

# ============================================================================
# Libraries of one corner
# ============================================================================

# One corner a session, since with several loaded every view gets the slow
# corner's clock-to-output.
foreach vt {R L} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz
                 OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT_$corner] $group]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_db $source_db

# ============================================================================
# Constraints
# ============================================================================

# The driving cell on the clock port would be counted into every arc, so
# the view is written from a copy of the constraints without it.
file mkdir $output_dir
set original [open $flow_dir/constraints/sfb_partition.func.sdc]
set copy     [open $output_dir/sfb_partition.view.sdc w]
foreach line [split [read $original] \n] {
  if {![string match set_driving_cell* $line]} { puts $copy $line }
}
close $original
close $copy
read_sdc $output_dir/sfb_partition.view.sdc

source $platform/setRC.tcl

# A placed partition has no clock tree, so its clock pin would carry the
# load of every register. A tree is built in this session only, which gives
# the pin a buffer's load and the arcs an internal clock latency near the
# routed one. A routed partition is extracted instead.
if {![string match *6_final* $source_db]} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -sink_clustering_enable
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# The registers' mean clock arrival behind the pin, which the top's tree
# matches
set latency [open $output_dir/sfb_partition_latency_$corner.txt w]
puts $latency [format %.1f [mean_clock_arrival core_clk]]
close $latency
puts [format "view: mean register clock arrival %.1f ps at %s" [mean_clock_arrival core_clk] $corner]

if {![info exists ::env(LATENCY_ONLY)]} {
  write_timing_model -library_name sfb_partition_$corner -cell_name sfb_partition \
    $output_dir/sfb_partition_$corner.lib
  puts "view: sfb_partition_$corner.lib written from [file tail $source_db]"
}

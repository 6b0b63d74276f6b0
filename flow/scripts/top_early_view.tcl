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
# routed one. A routed partition is timed on the SPEF written beside its
# database, as its Liberty views are. The clock port's net tells a routed
# database from a placed one: a test of the name took the ECO database for
# a placed one and built a second tree on it, and the latency then read
# 228 ps where the SPEF gives 301 ps.
if {[[[ord::get_db_block] findNet core_clk] getWire] eq "NULL"} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -sink_clustering_enable
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef [file rootname $source_db].spef
}

# Mean clock arrival behind the pin at the port registers, the ones that
# the data pins reach. The top's tree clocks its own registers with them,
# since the port budgets and the skew at port registers concern those.
set data_ports {}
foreach port [get_ports *] {
  if {[regexp {^(req_|cpl_|evict_|flush_|cfg_)} [get_full_name $port]]} { lappend data_ports $port }
}
set inputs  [get_ports -filter "direction == input" $data_ports]
set outputs [get_ports -filter "direction == output" $data_ports]
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
                    [get_fanin -to $outputs -flat -startpoints_only]] {
  set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
  if {$clock_pin ne ""} { dict set port_registers [get_full_name $clock_pin] $clock_pin }
}
sta::worst_slack_cmd max
set arrivals {}
dict for {name pin} $port_registers {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict exists $times core_clk]} { lappend arrivals [lindex [dict get $times core_clk] 1] }
}
set port_mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]

set latency [open $output_dir/sfb_partition_latency_$corner.txt w]
puts $latency [format %.1f $port_mean]
close $latency
puts [format "view: clock arrival at %s, %d port registers %.1f ps (%.1f to %.1f), all registers %.1f ps" \
        $corner [llength $arrivals] $port_mean [sta::time_sta_ui [tcl::mathfunc::min {*}$arrivals]] \
        [sta::time_sta_ui [tcl::mathfunc::max {*}$arrivals]] [mean_clock_arrival core_clk]]

if {![info exists ::env(LATENCY_ONLY)]} {
  write_timing_model -library_name sfb_partition_$corner -cell_name sfb_partition \
    $output_dir/sfb_partition_$corner.lib
  puts "view: sfb_partition_$corner.lib written from [file tail $source_db]"
}

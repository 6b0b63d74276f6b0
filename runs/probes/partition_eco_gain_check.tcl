# Driver: the gain check of partition_eco.tcl, with the before figures of
# 6_final and the after figures of the 7_eco in BUILD_DIR
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/partition_stage.tcl
set stage_script [open $::env(FLOW_DIR)/scripts/partition_eco.tcl]
set text [read $stage_script]
close $stage_script
regexp {set port_hold_gain [^\n]*\n} $text gain_line
regexp {set port_hold_need [^\n]*\n} $text need_line
regexp {proc port_hold_slack .*?\n\}\n} $text proc_text
set start [string first "# The pins' hold gains against the top's needs" $text]
set check_part [string range $text $start end]
puts "gain check: [llength [split $check_part \n]] lines from partition_eco.tcl"
eval $gain_line
eval $need_line
eval $proc_text
if {$::env(PART) eq "before"} {
  load_routed_stage 6_final func spef
  unset_path_exceptions -hold -from [get_ports core_rst_n]
  set port_hold_before {}
  foreach port [dict keys $port_hold_gain] {
    foreach corner {FF SS} { dict set port_hold_before $port $corner [port_hold_slack $port $corner] }
  }
} else {
  set f [open $build_dir/before.txt]; set port_hold_before [read -nonewline $f]; close $f
}
if {$::env(PART) eq "before"} {
  set f [open $build_dir/before.txt w]; puts $f $port_hold_before; close $f
  puts "gain check: before $port_hold_before"
  exit 0
}
read_libraries
read_db $build_dir/7_eco.odb
set_flow_environment
set_wire_rc -clock -layer $clock_wire_layer
foreach corner {SS FF} { read_spef -corner $corner $build_dir/7_eco.spef }
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
eval $check_part
puts "gain check: passed"

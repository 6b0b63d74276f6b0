# ============================================================================
# partition_clock_leaves.tcl
# Probe run partition_clock_leaves: every clock cell of a partition stage
# with its sinks' clock arrival at SS. It reads STAGE.odb and STAGE.spef of
# the partition's build folder, and the list of port register clock pins in
# PORTS (one pin name a line, last field). It writes LEAVES (one line a
# clock cell: master, sink count, port registers among them, input arrival,
# sinks' and port registers' arrival range, location) and SINKS (one line a
# sink: cell, arrival, 1 for a port register, pin).
#
#   env LEVEL=sfb_partition FLOW_DIR=flow BUILD_DIR=build/sfb_partition THREADS=4 \
#     STAGE=7_eco PORTS=ports.txt LEAVES=leaves.txt SINKS=sinks.txt \
#     openroad -no_init -no_splash -exit -threads 4 runs/probes/partition_clock_leaves.tcl
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
read_libraries
read_db $build_dir/$::env(STAGE).odb
set_flow_environment
foreach corner {SS FF} { read_spef -corner $corner $build_dir/$::env(STAGE).spef }
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/sfb_partition.func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set ports {}
set file [open $::env(PORTS)]
while {[gets $file line] >= 0} { dict set ports [lindex $line end] 1 }
close $file

proc arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

set leaves [open $::env(LEAVES) w]
set sinks  [open $::env(SINKS) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} continue
  set count 0; set on_ports 0
  set low 1e9; set high -1e9; set port_low 1e9; set port_high -1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
      if {[get_property $pin direction] ne "input"} continue
      incr count
      set name [get_full_name $pin]
      set time [arrival $pin SS]
      set is_port [dict exists $ports $name]
      puts $sinks [format "%s %.1f %d %s" [$inst getName] $time $is_port $name]
      set low [expr {min($low, $time)}]; set high [expr {max($high, $time)}]
      if {$is_port} {
        incr on_ports
        set port_low [expr {min($port_low, $time)}]; set port_high [expr {max($port_high, $time)}]
      }
    }
  }
  lassign [$inst getLocation] x y
  puts $leaves [format "%-45s %-20s sinks %3d ports %3d in %6.1f sinks %6.1f..%6.1f ports %6.1f..%6.1f at %.1f %.1f" \
                  [$inst getName] [[$inst getMaster] getName] $count $on_ports \
                  [arrival [get_pins [$inst getName]/A] SS] $low $high $port_low $port_high [micron $x] [micron $y]]
}
close $leaves
close $sinks

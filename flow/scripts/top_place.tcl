# ============================================================================
# top_place.tcl
# Top placement around the partitions, scan chains and repair
# ============================================================================

source $::env(FLOW_DIR)/scripts/top_load.tcl

load_top_stage 2_pdn func
set block [ord::get_db_block]
set db    [ord::get_db]

# The clock tree will clock the top's registers together with the
# partitions' registers, which lie a partition latency behind the pins.
# Until it is built, the pins carry that latency negated.
set_clock_latency -[partition_latency] [get_pins u_partition_*/$clock_pin]

# ============================================================================
# Scan flops
# ============================================================================

# Each plain flop is rebuilt under its own name as the scan flop, which adds
# SE and SI. SI stays open until the chains are stitched.
set scan_cell   [$db findMaster $scan_master]
set enable_net  [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master] || $master eq $scan_master} continue
  if {![string match DFFHQNx*_ASAP7_75t_* $master]} {
    error "scan: [$inst getName] ($master) has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_cell $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}
puts "scan: $swapped flops replaced by $scan_master"

# ============================================================================
# Fences
# ============================================================================

# Top cells stand only in the north strip, the channels and the side
# margins, so each partition with its halo is a placement blockage.
set halo [dbu $partition_halo]
foreach {index inst} [partition_instances] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The synthesized logic is held in the north strip by a blockage over the
# whole column while it is placed, all but the relays, which stand fixed
# beside their partitions first. Each long hop then runs between a relay's
# register and a receive buffer's. The blockage goes before repair, so that
# port buffers and repeaters stand in the channels and margins. A placement
# region would do the same, but the global placer counts the partitions
# into its area and diverges.
set core  [$block getCoreArea]
lassign [lindex [free_bands] end] strip_low strip_high
set column_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] \
                       [$core xMax] [dbu [expr {$strip_low + $partition_halo}]]]

# ============================================================================
# Relays
# ============================================================================

source $flow_dir/scripts/top_relays.tcl

# ============================================================================
# Global placement
# ============================================================================

# Routability mode is left off. It counts the partitions' blocked layers as
# overflow, four fifths of the die, and only inflates the cells.

global_placement -timing_driven -density $place_density

# The placer draws the receive buffers' first gates towards the relays,
# across the blockage. Every other cell that it left below the strip goes
# straight north into the strip.
set in_relays {}
dict for {index members} $relays {
  dict for {name inst} $members {
    $inst setPlacementStatus PLACED
    dict set in_relays $name 1
  }
}
set strip_floor [dbu [expr {$strip_low + $partition_halo}]]
set lifted 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [dict exists $in_relays [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$y < $strip_floor} {
    $inst setLocation $x $strip_floor
    incr lifted
  }
}
puts "place: $lifted cells lifted into the strip"

# ============================================================================
# Scan chains
# ============================================================================

source $flow_dir/scripts/top_scan_chains.tcl
odb::dbBlockage_destroy $column_blockage

# ============================================================================
# Relay hop repeaters
# ============================================================================

source $flow_dir/scripts/top_bus_repeaters.tcl

# ============================================================================
# Repair
# ============================================================================

# Every port gets a buffer, the partitions' feedthroughs too. The scan
# enable is freed for repair_design, which leaves a constant net unbuffered.
estimate_parasitics -placement
buffer_ports -inputs -outputs
unset_case_analysis [get_ports $scan_enable]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports $scan_enable]
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]
puts "place: [move_into_bands] cells moved off the partitions after repair_design"
detailed_placement -max_displacement $legal_displacement -disallow_one_site_gaps

estimate_parasitics -placement
set summary [format "before setup repair: WNS %.1f ps, TNS %.1f ps" \
               [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set report [open $build_dir/reports/3_place_before_repair.rpt w]
puts $report "$summary\n\n[worst_paths 20]"
close $report
puts "place: $summary"

# Buffer removal is skipped, since it takes out bus repeaters between the
# channels and leaves wires of several hundred microns.
repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin $setup_margin
puts "place: [move_into_bands] cells moved off the partitions after repair_timing"

# ============================================================================
# Legalization
# ============================================================================

detailed_placement -max_displacement $legal_displacement -disallow_one_site_gaps
optimize_mirroring
check_placement -verbose
global_connect

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_place

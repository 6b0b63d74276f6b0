# ============================================================================
# partition_revb_eco.tcl
# Revision B count rule on the routed partition
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/partition_stage.tcl

set netlist $::env(REVB_NETLIST)
set plan    $build_dir/revb_plan.txt
set layout  $build_dir/revb_layout.txt

read_libraries
read_db $build_dir/7_eco.odb
set_flow_environment
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/$level.func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set units [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set start_time [clock seconds]

# ============================================================================
# Cone search
# ============================================================================

# Every cell but fill and taps, with its place and signal pins, and the ports
set out [open $layout w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
  lassign [$inst getLocation] x y
  puts $out "I [$inst getName] $master [expr {$x / $units}] [expr {$y / $units}]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    puts $out "P [[$iterm getMTerm] getName] [$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  puts $out "T [$bterm getName] [$net getName] [$bterm getIoType]"
}
close $out

set liberty {}
foreach vt $vt_flavors {
  lappend liberty "$platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_*.lib*"
}
puts [exec python3 $flow_dir/scripts/revb_cone.py --liberty {*}$liberty \
        --netlist $netlist --layout $layout --plan $plan --scan-enable $scan_enable]

# ============================================================================
# Edit
# ============================================================================

remove_fillers
global_route -start_incremental

set added   {}
set spares  {}
set changed {}
set touched {}
set old_next {}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "revb: no net $name"
  }
  return $net
}

set source [open $plan]
foreach line [split [read $source] \n] {
  set fields [split [string trim $line]]
  switch -- [lindex $fields 0] {
    changed {
      lappend changed [lindex $fields 1]
    }
    cell {
      lassign $fields - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      lappend added $inst
    }
    spare {
      set inst [$block findInst [lindex $fields 1]]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend touched [[$iterm getNet] getName]
          $iterm disconnect
        }
      }
      lappend spares $inst
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    pin {
      lassign $fields - name pin net_name
      set net [find_net $net_name]
      [[$block findInst $name] findITerm $pin] connect $net
      lappend touched $net_name
    }
    rewire {
      lassign $fields - name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      lappend old_next [[$iterm getNet] getName]
      lappend touched [[$iterm getNet] getName] $net_name
      $iterm disconnect
      $iterm connect [find_net $net_name]
    }
  }
}
close $source
global_connect

# Dead gates: a cell whose outputs reach nothing once its net lost the
# register goes, and so on back along its inputs.
set removed {}
set pending $old_next
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads || $driver eq "NULL" || [$driver isDoNotTouch]} continue
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|fakeregfile|TIE)} $master]} continue
  set others 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr others }
  }
  if {$others} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
      lappend touched [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

puts "revb: [llength $changed] registers changed, [llength $added] cells added,\
      [llength $spares] spares used, [llength $removed] cells removed"

# ============================================================================
# Placement
# ============================================================================

set added_names {}
foreach inst $added {
  dict set added_names [$inst getName] 1
}

# Each new cell starts at the middle of the placed cells it connects to,
# new cells counted once they have a place, then the legalizer moves only
# the new cells, every other cell locked.
set unplaced $added
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] in {NONE UNPLACED}} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "revb: [llength $waiting] new cells connect to no placed cell"
  }
  set unplaced $waiting
}

set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $added_names [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose

# ============================================================================
# Routing of the touched nets
# ============================================================================

set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
puts "revb: rerouting [llength $rerouted] nets"

global_route -end_incremental \
  -congestion_report_file $build_dir/reports/8_revb_congestion.rpt

detailed_route \
  -output_drc            $build_dir/reports/8_revb_drc.rpt \
  -droute_end_iter       $droute_iterations \
  -drc_report_iter_step  10 \
  -verbose 1

check_antennas -report_file $build_dir/reports/8_revb_antennas.rpt
if {![design_is_routed]} {
  error "revb: nets are left unrouted"
}

# ============================================================================
# Fill and views
# ============================================================================

filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 8_revb
write_def $build_dir/8_revb.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/8_revb.v

set report [open $build_dir/reports/8_revb_changes.rpt w]
puts $report "changed registers [llength $changed]"
puts $report "cells added       [llength $added]"
puts $report "spares used       [llength $spares]"
puts $report "cells removed     [llength $removed]"
puts $report "nets rerouted     [llength $rerouted]"
puts $report "run time          [expr {[clock seconds] - $start_time}] s"
foreach name $changed { puts $report "register $name" }
foreach inst $added   { puts $report "added    [$inst getName] [[$inst getMaster] getName]" }
foreach inst $spares  { puts $report "spare    [$inst getName] [[$inst getMaster] getName]" }
foreach name $removed { puts $report "removed  $name" }
close $report

# ============================================================================
# Extraction and timing
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/$extraction_rules
write_spef $build_dir/8_revb.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/8_revb.spef
}
report_stage_summary 8_revb

lassign [corner_slack SS max] setup_worst setup_total
lassign [corner_slack FF min] hold_worst hold_total
puts [format "revb: SS setup WNS %.1f ps, FF hold WNS %.1f ps, run time %d s" \
        $setup_worst $hold_worst [expr {[clock seconds] - $start_time}]]

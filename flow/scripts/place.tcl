# ============================================================================
# place.tcl
# Global placement, scan chains, repair and legalization
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

load_stage 2_pdn func
set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Global placement
# ============================================================================

# A first pass without the pins places them next to their logic.
global_placement -skip_io -density $place_density
source $flow_dir/scripts/partition_pins.tcl

global_placement -timing_driven -density $place_density

# ============================================================================
# Scan chains
# ============================================================================

source $flow_dir/scripts/scan_chains.tcl

# ============================================================================
# Spare cells
# ============================================================================

# A group of spare gates stands west of each bank's tag macros, beside the
# decide logic, for the count-rule ECO. Their inputs are tied low.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set spares     {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  if {![regexp {^(.*)\.u_tag_high\.u_macro$} [$inst getName] -> bank]} continue
  regsub -all {[^A-Za-z0-9]+} $bank _ label
  set box [$inst getBBox]
  set x   [expr {[$box xMin] - [dbu [expr {$macro_halo + 3.0}]]}]
  set y   [$box yMax]

  set tie [odb::dbInst_create $block $tie_master "spare_${label}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${label}_low"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED

  set number 0
  foreach {cell count} $spare_cells {
    for {set i 0} {$i < $count} {incr i} {
      set spare [odb::dbInst_create $block [$db findMaster $cell] "spare_${label}_$number"]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      lappend spares $spare
      incr number
    }
  }
  puts "spare: $number cells at $bank"
}

# Supplies first, since global_connect skips cells marked do-not-touch
global_connect
foreach spare $spares {
  $spare setDoNotTouch 1
}

# ============================================================================
# Repair
# ============================================================================

# The scan enable is freed for repair_design, which leaves a constant net
# unbuffered, so that its tree is built.
estimate_parasitics -placement
buffer_ports -inputs -outputs
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# The slack before setup repair shows the RTL's long paths.
estimate_parasitics -placement
set summary [format "before setup repair: WNS %.1f ps, TNS %.1f ps" \
               [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set report [open $build_dir/reports/3_place_before_repair.rpt w]
puts $report "$summary\n\n[worst_paths 20]"
close $report
puts "place: $summary"
repair_timing -setup -skip_last_gasp

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_place
write_abstract_lef -bloat_occupied_layers $build_dir/3_place.lef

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
      $spare setDoNotTouch 1
      incr number
    }
  }
  puts "spare: $number cells at $bank"
}
global_connect

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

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

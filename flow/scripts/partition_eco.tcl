# ============================================================================
# partition_eco.tcl
# Timing ECO on the routed partition
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/partition_stage.tcl

load_routed_stage 6_final func spef
report_stage_summary 7_eco_before

# ============================================================================
# Hold buffers to remove
# ============================================================================

# Hold repair gave these two configuration inputs seven BUFx2 each for the
# 0 ps minimum input delay at FF, where each buffer is worth 13 ps of hold
# and 31 ps of SS setup. Two of each chain go, between the port buffer and
# the AND gate, which leaves about 24 ps of FF hold.
set eco_paths {
  {cfg_region_log2[7]}  {region_log2[7]$_SDFF_PN0_/D}  {hold11876 hold6125}
  {cfg_region_log2[31]} {region_log2[31]$_SDFF_PN0_/D} {hold11908 hold6131}
}
set eco_hold_floor 5.0
set block [ord::get_db_block]

set removed_buffers {}
set touched_nets    {}
foreach {port endpoint buffers} $eco_paths {
  set path_cells {}
  foreach pin [get_property [find_timing_paths -path_delay max -scenes SS -from [get_ports $port] \
                               -to [get_pins $endpoint]] points] {
    lappend path_cells [get_full_name [get_cells -quiet -of_objects [get_property $pin pin]]]
  }
  foreach name $buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $name ni $path_cells || ![string match BUF* [[$inst getMaster] getName]]} {
      error "eco: $name is no buffer on the path from $port to $endpoint"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched_nets [$net getName]
      }
    }
    lappend removed_buffers $name
  }
}

# ============================================================================
# Edit
# ============================================================================

remove_fillers
global_route -start_incremental

# The names are listed one by one, since an empty list strips every buffer.
remove_buffers {*}$removed_buffers

# Only cells were taken out, so nothing is moved and the others stay put.
check_placement -verbose

set rerouted_nets {}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted_nets $name
}
puts "eco: removed [llength $removed_buffers] buffers ($removed_buffers), rerouting $rerouted_nets"

foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -congestion_report_file $build_dir/reports/7_eco_congestion.rpt

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route \
  -output_drc            $build_dir/reports/7_eco_drc.rpt \
  -droute_end_iter       $droute_iterations \
  -drc_report_iter_step  10 \
  -verbose 1

check_antennas -report_file $build_dir/reports/7_eco_antennas.rpt
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

# ============================================================================
# Fill and final views of the layout
# ============================================================================

filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 7_eco
write_def $build_dir/7_eco.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/7_eco.v

# ============================================================================
# Extraction and timing after the edit
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/$extraction_rules
write_spef $build_dir/7_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_eco.spef
}
report_stage_summary 7_eco

# The edit must close setup on its own paths and keep their FF hold above
# the floor.
foreach {port endpoint buffers} $eco_paths {
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes SS -to [get_pins $endpoint]] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -path_delay min -scenes FF -from [get_ports $port] \
                                     -to [get_pins $endpoint]] 0] slack]
  puts [format "eco: %s to %s: SS setup %.1f ps, FF hold %.1f ps" $port $endpoint $setup $hold]
  if {$setup < 0.0 || $hold < $eco_hold_floor} {
    error "eco: $endpoint misses setup or the hold floor of $eco_hold_floor ps"
  }
}

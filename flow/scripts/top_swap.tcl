# ============================================================================
# top_swap.tcl
# Threshold swaps in place on the routed top, without routing
# ============================================================================

# The third ECO round's routed database (9_eco, run sfb_top_eco_5) left one
# pin over the 320 ps slew limit at SS, by 0.05 ps: a scan hop between two
# receive buffers, driven by an RVT register. The kit's SLVT cells share
# the RVT and LVT cells' outline and pin shapes, so a swap to SLVT keeps
# every placed cell and routed wire. This stage swaps the driver of each
# slew miss whose pins have at least eco_swap_hold_guard of hold slack,
# times the result on the source stage's wires, and fails if a slew miss
# is left or any slack is lost below zero. Nothing is placed or routed.

source $::env(FLOW_DIR)/scripts/top_load.tcl
source $::env(FLOW_DIR)/scripts/flow_miss.tcl

set source_stage $::env(SOURCE_STAGE)
set stage_name   $::env(STAGE_NAME)

read_libraries
dict for {corner path} $partition_libs {
  read_liberty -corner $corner [file join $project_build $path]
}
read_db $build_dir/$source_stage.odb
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_$eco_swap_flavor] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${eco_swap_flavor}_1x_220121a.lef
}
set_flow_environment
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$source_stage.spef
}
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/$design_name.func.sdc

proc worst_slacks {} {
  set figures {}
  foreach corner {SS FF} {
    foreach side {max min} {
      set worst 1e30
      foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      dict set figures "$corner [expr {$side eq {max} ? {setup} : {hold}}]" $worst
    }
  }
  return $figures
}

proc summary {label} {
  set lines {}
  dict for {name slack} [worst_slacks] { lappend lines [format "%s %.1f ps" $name $slack] }
  lappend lines "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  puts "swap: $label: [join $lines {, }]"
}

# slew_violators, cell_hold_slack and write_eco_stage are in top_load.tcl.

summary "routed, before the swaps"
set before [worst_slacks]

set swapped {}
foreach pin [slew_violators] {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set hold [cell_hold_slack $cell]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![regsub {_(R|L)$} $master _$eco_swap_flavor target]} {
      puts "swap: $name is $master already, left"
      continue
    }
    if {$hold < $eco_swap_hold_guard} {
      puts [format "swap: %s left as %s, %.1f ps of hold slack" $name $master $hold]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $target]
    lappend swapped "$name $master -> $target"
  }
}
puts "swap: [llength $swapped] drivers swapped: [join $swapped {; }]"
summary "after the swaps"

# Each slack stays met or as it was, and no slew miss is left.
dict for {name slack} [worst_slacks] {
  if {$slack < 0 && $slack < [dict get $before $name]} {
    flow_miss [format "swap: %s fell to %.1f ps" $name $slack]
  }
}
if {[sta::max_slew_violation_count] > 0} {
  flow_miss "swap: [sta::max_slew_violation_count] slew misses are left"
}

# The wires are the source stage's; they are extracted again so that the
# stage has its own parasitics.
write_eco_stage $stage_name

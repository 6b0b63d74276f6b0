# ============================================================================
# loop_report.tcl
# Worst paths of each bank's replacement loop
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set stage     $::env(STAGE_NAME)
set parasitic $::env(SPEF_NAME)
set report    $::env(LOOP_REPORT)

read_libraries
read_db $build_dir/$stage.odb
set_flow_environment
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$parasitic.spef
}
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Loop paths
# ============================================================================

# The loop starts at the decision register (through the same-set bypass)
# and at the tag macros' read data, and ends at the decision register.
set file [open $report w]
puts $file [format "%-6s %-14s %-6s %-5s %9s  %s" bank from corner check slack_ps endpoint]

# The netlist's names escape the brackets, so the cells are sorted by their
# plain names.
set bank_cells {}
foreach cell [get_cells *] {
  set plain [string map {\\ ""} [get_full_name $cell]]
  if {![regexp {^g_bank\[(\d)\]\.u_bank\.(decision_|previous_entries|u_tag_)} $plain -> bank kind]} continue
  if {$kind eq "u_tag_" && ![string match fakeregfile* [get_property $cell ref_name]]} continue
  dict lappend bank_cells "$bank $kind" $cell
}

for {set bank 0} {$bank < 4} {incr bank} {
  foreach {variable kind} {decision decision_ previous previous_entries macros u_tag_} {
    set $variable [expr {[dict exists $bank_cells "$bank $kind"] ? [dict get $bank_cells "$bank $kind"] : {}}]
  }
  if {![llength $decision] || ![llength $macros]} {
    error "loop: bank $bank has no decision register or tag macro"
  }
  set ends [get_pins -of_objects $decision -filter "direction == input && name == D"]
  foreach {label starts} [list registers [concat $decision $previous] macros $macros] {
    foreach {corner check} {SS max FF min} {
      set paths [find_timing_paths -from $starts -to $ends -path_delay $check -scenes $corner \
                   -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        error "loop: no $check path from the bank $bank $label"
      }
      set path [lindex $paths 0]
      set line [format "%-6d %-14s %-6s %-5s %9.1f  %s" $bank $label $corner \
                  [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack] \
                  [get_full_name [get_property $path endpoint]]]
      puts $line
      puts $file $line
    }
  }
}
close $file

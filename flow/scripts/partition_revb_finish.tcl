# ============================================================================
# partition_revb_finish.tcl
# Fill, extraction and closing checks of revision B's ECO
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/partition_stage.tcl

source $::env(FLOW_DIR)/scripts/eco_spliced.tcl
source $::env(FLOW_DIR)/scripts/flow_miss.tcl

# The edited database with the routed wires of the touched nets spliced in
set start_time [clock seconds]
read_spliced_stage $build_dir/8_0_spliced.def $build_dir/reports/8_revb_antennas.rpt
source $build_dir/8_0_edit_changes.tcl

# ============================================================================
# Fill and views
# ============================================================================

fill_and_save 8_revb

# ============================================================================
# Extraction and timing
# ============================================================================

extract_and_time 8_revb
report_stage_summary 8_revb

lassign [corner_slack SS max] setup_worst setup_total
lassign [corner_slack FF min] hold_worst hold_total
set run_time [expr {$edit_time + [clock seconds] - $start_time}]
set memory   [lindex [regexp -inline -line {^VmHWM:\s*(\d+)} [exec cat /proc/[pid]/status]] 1]

set report [open $build_dir/reports/8_revb_changes.rpt w]
puts $report "cells added       [llength $added_cells]"
puts $report "spares used       [llength $spare_cells]"
puts $report "spares on LVT     [llength $swapped]"
puts $report "cells on LVT      [llength $lvt_cells]"
puts $report "nets rerouted     [llength $rerouted]"
puts $report [format "SS setup WNS      %.1f ps" $setup_worst]
puts $report [format "FF hold WNS       %.1f ps" $hold_worst]
puts $report "run time          $run_time s, edit and finish sessions"
puts $report "peak memory       [expr {$memory / 1024}] MB, finish session"
foreach cell $added_cells { puts $report "added    [join $cell]" }
foreach cell $spare_cells { puts $report "spare    [join $cell]" }
close $report

puts [format "revb: SS setup WNS %.1f ps, FF hold WNS %.1f ps" $setup_worst $hold_worst]
if {$setup_worst < 0.0 || $hold_worst < 0.0} {
  flow_miss [format "revb: setup WNS %.1f ps at SS or hold WNS %.1f ps at FF is missed after extraction" \
               $setup_worst $hold_worst]
}

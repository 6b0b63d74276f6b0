# ============================================================================
# report_timing.tcl
# Slack of one stage database in one mode
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set stage $::env(STAGE_NAME)
set mode  $::env(MODE)

load_stage $stage $mode
estimate_parasitics -placement

set report [open $build_dir/reports/${stage}_$mode.rpt w]

# ============================================================================
# Constraints
# ============================================================================

# An unconstrained endpoint, a clockless register or a loop fails the stage.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  error "report: check_setup failed in $mode"
}

# ============================================================================
# Summary
# ============================================================================

proc line {text} {
  upvar report report
  puts $text
  puts $report $text
}

# Setup binds at SS and hold at FF, so the worst over both corners is given.
line [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# ============================================================================
# Worst paths at SS
# ============================================================================

line "\nworst setup endpoints at SS, one path each:"
line [format "%8s  %-60s %s" slack startpoint endpoint]
set paths [find_timing_paths -path_delay max -scenes SS -group_path_count 10 \
             -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  line [format "%8.1f  %-60s %s" \
          [sta::time_sta_ui [get_property $path slack]] \
          [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
}

puts $report ""
close $report
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 >> $build_dir/reports/${stage}_$mode.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1 \
  >> $build_dir/reports/${stage}_$mode.rpt

# ============================================================================
# report_timing.tcl
# Slack of one stage database in one mode
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set stage $::env(STAGE_NAME)
set mode  $::env(MODE)

load_stage $stage $mode
estimate_parasitics -placement

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift. Here the scan enable is held
# at the scan flops alone, so the gates stay transparent to the clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $scan_enable]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name == $scan_master" *] -filter "name == SE"]
}

# ============================================================================
# Constraints
# ============================================================================

# An unconstrained endpoint, a clockless register or a loop fails the stage.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  error "report: check_setup failed in $mode"
}

set report [open $build_dir/reports/${stage}_$mode.rpt w]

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

set internal [find_timing_paths -path_delay max -scenes SS -from [all_registers -clock_pins] \
                -to [all_registers -data_pins] -group_path_count 1]
if {[llength $internal]} {
  line [format "%s: register to register setup WNS %.1f ps" $mode [get_property [lindex $internal 0] slack]]
}

# ============================================================================
# Worst paths at SS
# ============================================================================

line "\nworst setup endpoints at SS, one path each:"
line [worst_paths 10]

# Failing endpoints by the block that holds the capturing register
line "\nfailing setup endpoints at SS by block, with the worst path of each:"
line [format "%8s  %6s  %-16s %s" worst count block "startpoint -> endpoint"]
set blocks {}
foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set parts    [split [regsub {\$.*} $endpoint ""] .]
  set name     [expr {[llength $parts] > 1 ? [regsub {\[\d+\]$} [lindex $parts 0] ""] : "(top level)"}]
  set slack    [get_property $path slack]
  set count    [expr {[dict exists $blocks $name] ? [lindex [dict get $blocks $name] 1] + 1 : 1}]
  if {$count == 1 || $slack < [lindex [dict get $blocks $name] 0]} {
    dict set blocks $name [list $slack $count [get_full_name [get_property $path startpoint]] $endpoint]
  } else {
    dict set blocks $name [lreplace [dict get $blocks $name] 1 1 $count]
  }
}
foreach item [lsort -real -index 1 [lmap {name value} $blocks {list $name {*}$value}]] {
  lassign $item name slack count startpoint endpoint
  line [format "%8.1f  %6d  %-16s %s -> %s" $slack $count $name $startpoint $endpoint]
}

puts $report ""
close $report
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 >> $build_dir/reports/${stage}_$mode.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1 \
  >> $build_dir/reports/${stage}_$mode.rpt

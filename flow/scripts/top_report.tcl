# ============================================================================
# top_report.tcl
# Top slack, clock arrival and bus wires of one stage
# ============================================================================

source $::env(FLOW_DIR)/scripts/top_load.tcl

set stage $::env(STAGE_NAME)
set mode  $::env(MODE)

# Port budgets count from the tree's mean arrival once it is built.
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
load_top_stage $stage $mode

if {$stage in {5_route 6_final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift. Here the scan enable is held
# at the scan flops alone, so the gates stay transparent to the clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $scan_enable]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name == $scan_master" *] -filter "name == SE"]
  # The enable is constant in shift, so its checks at the gates are not real.
  set_disable_timing [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
}

if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  error "report: check_setup failed in $mode"
}

set report [open $build_dir/reports/${stage}_$mode.rpt w]

# ============================================================================
# Slack by corner
# ============================================================================

# Worst slack and the sum over failing endpoints
proc slack_summary {corner delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths { set total [expr {$total + [get_property $path slack]}] }
  set worst [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  set slack [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
  return [format "WNS %s ps TNS %.1f ps (%d failing)" $slack $total [llength $paths]]
}

foreach corner {SS FF} {
  report_line $report "$mode $corner setup: [slack_summary $corner max]"
  report_line $report "$mode $corner hold:  [slack_summary $corner min]"
}

# ============================================================================
# Clock arrival
# ============================================================================

# Mean and spread at the top's own registers, and the arrival at each
# partition's clock pin
if {$stage ne "3_place"} {
  foreach clock {core_clk apb_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
      set values {}
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} { lappend values [dict get $corners $corner] }
      }
      report_line $report [format "clock %s %s: %d registers, mean %.1f ps, from %.1f to %.1f ps" $clock $corner \
        [llength $values] [sta::time_sta_ui $mean] \
        [sta::time_sta_ui [tcl::mathfunc::min {*}$values]] [sta::time_sta_ui [tcl::mathfunc::max {*}$values]]]
    }
  }
  foreach {index inst} [partition_instances] {
    set pin    [get_pins [$inst getName]/$clock_pin]
    set times  [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set line   [format "clock pin %-14s" [$inst getName]]
    if {[dict exists $times core_clk]} {
      dict for {corner time} [dict get $times core_clk] {
        append line [format "  %s %.1f ps" $corner [sta::time_sta_ui $time]]
      }
    }
    report_line $report $line
  }
}

# ============================================================================
# Long nets
# ============================================================================

# The longest signal nets by their placed extent, with the worst slew on
# each, to check the bus repeaters between the channels
set extents {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL}} continue
  set x_low 1e12; set y_low 1e12; set x_high -1e12; set y_high -1e12
  set count 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set x_low [expr {min($x_low, $x)}]; set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]; set y_high [expr {max($y_high, $y)}]
    incr count
  }
  if {$count < 2} continue
  lappend extents [list [micron [expr {$x_high - $x_low + $y_high - $y_low}]] [$net getName]]
}
set extents [lsort -real -decreasing -index 0 $extents]
report_line $report "\nlongest nets by pin extent (um), with the worst slew at SS:"
foreach item [lrange $extents 0 9] {
  lassign $item length name
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  report_line $report [format "%8.1f  %6.1f ps  %s" $length $worst $name]
}

# ============================================================================
# Worst paths at SS
# ============================================================================

report_line $report "\nworst setup endpoints at SS, one path each:"
report_line $report [worst_paths 15]

close $report
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 >> $build_dir/reports/${stage}_$mode.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1 \
  >> $build_dir/reports/${stage}_$mode.rpt

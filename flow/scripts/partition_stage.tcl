# ============================================================================
# partition_stage.tcl
# Loading and summaries of the stages after placement
# ============================================================================

# ============================================================================
# Loading
# ============================================================================

# The SDC is read after the parasitics, because it takes the mean clock
# arrival of the built tree for the port budgets.
proc load_routed_stage {name mode parasitics} {
  global build_dir flow_dir level clock_wire_layer clock_slew_limit

  read_libraries
  read_db $build_dir/$name.odb
  set_flow_environment
  set_wire_rc -clock -layer $clock_wire_layer

  if {$parasitics eq "spef"} {
    foreach corner {SS FF} {
      read_spef -corner $corner $build_dir/6_final.spef
    }
  }

  set ::clock_tree_built 1
  read_sdc $flow_dir/constraints/$level.$mode.sdc
  set_propagated_clock [all_clocks]
  set_max_transition $clock_slew_limit -clock_path [get_clocks core_clk]

  if {$parasitics ne "spef"} {
    estimate_parasitics -$parasitics
  }
}

# ============================================================================
# Hold repair of the shift paths
# ============================================================================

# Shift paths into SI get their hold buffers in a pass of their own, with the
# scan enable held at the scan flops alone. Held at the port it would stop
# the clock at every ICG in OpenSTA, and freed it would ask for hold buffers
# on the enable itself, which shift holds constant. The shift SDC keeps the
# hold check from the reset pin, which the functional one drops.
proc repair_shift_hold {parasitics} {
  global scan_enable scan_master hold_margin hold_buffer_percent

  unset_case_analysis [get_ports $scan_enable]
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name == $scan_master" *] -filter "name == SE"]
  set_case_analysis 1 $scan_enables
  unset_path_exceptions -hold -from [get_ports core_rst_n]
  estimate_parasitics -$parasitics
  puts "shift: [slack_line {shift paths, before hold repair}]"
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  set_false_path -hold -from [get_ports core_rst_n]
  unset_case_analysis $scan_enables
  set_case_analysis 0 [get_ports $scan_enable]
  estimate_parasitics -$parasitics
}

# ============================================================================
# Hold buffers on setup paths
# ============================================================================

# Hold repair sizes a chain for the FF corner with placement or global-route
# wires, and detailed routing then takes some 15 ps more from the SS setup of
# the same path. Where a path below the setup floor carries hold buffers and
# keeps FF hold above the hold floor plus one buffer's delay, the buffer
# nearest its start is taken out, one a path and round. The resizer keeps a
# buffer that a port drives or loads, and some others, which are then passed
# over.
proc trim_hold_buffers {parasitics setup_floor hold_floor} {
  set removed {}
  set kept    {}
  for {set round 1} {$round <= 6} {incr round} {
    # Names first, since a second path search frees the first one's paths.
    set candidates {}
    foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $setup_floor \
                    -group_path_count 500 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        if {![string match hold* $name] || ![string match BUF* [get_property $cell ref_name]]} continue
        if {$name in $kept} continue
        if {[get_ports -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell]]] ne ""} {
          lappend kept $name
          continue
        }
        lappend candidates $name
        break
      }
    }

    set chosen {}
    foreach name [lsort -unique $candidates] {
      set cell   [get_cells $name]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set input  [get_pins -of_objects $cell -filter "direction == input"]
      # A search with -through leaves the pins constrained, and the resizer
      # then keeps the buffer, so the pin's own slack is read.
      set hold  [get_property $output slack_min]
      if {$hold eq "" || $hold > 1e6} continue
      set delay [get_property [lindex [get_timing_edges -from $input -to $output] 0] delay_min_fall]
      if {$hold - 1.5 * $delay > $hold_floor} {
        lappend chosen $name
      }
    }
    if {[llength $chosen] == 0} break
    remove_buffers {*}$chosen
    estimate_parasitics -$parasitics
    foreach name $chosen {
      if {[get_cells -quiet $name] ne ""} {
        lappend kept $name
      } else {
        lappend removed $name
      }
    }
  }
  puts "trim: [llength $removed] hold buffers taken off setup paths ($removed)"
  return $removed
}

# ============================================================================
# Summaries
# ============================================================================

proc slack_line {label} {
  return [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] \
            [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
            [sta::time_sta_ui [sta::worst_slack_cmd min]] \
            [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# Worst and total negative slack of one corner, in ps
proc corner_slack {corner side} {
  set worst 1e30
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    set worst [expr {min($worst, $slack)}]
  }
  if {$worst == 1e30} {
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return [list $worst $total]
}

# Registers that a port reaches or that reach a port, scan and reset aside
proc port_registers {} {
  global scan_enable
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni [list $scan_enable core_rst_n]} { lappend inputs $port }
  }
  set cells {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    lappend cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[get_ports -quiet [get_full_name $start]] eq ""} {
      lappend cells [get_full_name [get_cells -of_objects $start]]
    }
  }
  return [lsort -unique $cells]
}

# Stage report: slack by corner, clock arrival spread at the port registers,
# clock slew over the limit, cells and area
proc report_stage_summary {stage} {
  global build_dir
  set report [open $build_dir/reports/${stage}_summary.rpt w]

  foreach corner {SS FF} {
    lassign [corner_slack $corner max] setup_worst setup_total
    lassign [corner_slack $corner min] hold_worst hold_total
    set line [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
                $stage $corner $setup_worst $setup_total $hold_worst $hold_total]
    puts $line
    puts $report $line
  }

  lassign [::clock_arrival::measure core_clk] name pins means
  set port_cells [port_registers]
  dict for {corner mean} $means {
    set low 1e30
    set high -1e30
    set lowest 1e30
    set highest -1e30
    dict for {pin corners} $pins {
      set time [dict get $corners $corner]
      set lowest  [expr {min($lowest, $time)}]
      set highest [expr {max($highest, $time)}]
      if {[get_full_name [get_cells -of_objects $pin]] ni $port_cells} continue
      set low  [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    }
    set line [format "%s %s: clock mean %.1f ps, all registers %.1f to %.1f ps, port registers %+.1f to %+.1f ps from the mean" \
                $stage $corner [sta::time_sta_ui $mean] [sta::time_sta_ui $lowest] [sta::time_sta_ui $highest] \
                [sta::time_sta_ui [expr {$low - $mean}]] [sta::time_sta_ui [expr {$high - $mean}]]]
    puts $line
    puts $report $line
  }

  set slew_violations [sta::max_slew_violation_count]
  set line "$stage: slew violations $slew_violations, capacitance [sta::max_capacitance_violation_count]"
  puts $line
  puts $report $line
  close $report

  report_design_area
  report_check_types -max_slew -violators -max_count 20 >> $build_dir/reports/${stage}_summary.rpt
  report_clock_skew -setup >> $build_dir/reports/${stage}_summary.rpt
}

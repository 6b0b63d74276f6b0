# ============================================================================
# top_load.tcl
# Top stage databases with the partition's views
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/abstract.tcl

set project_build [file dirname $build_dir]

# ============================================================================
# Stage databases
# ============================================================================

proc load_top_stage {name mode} {
  global build_dir flow_dir design_name partition_libs project_build

  read_libraries
  dict for {corner path} $partition_libs {
    read_liberty -corner $corner [file join $project_build $path]
  }
  read_db $build_dir/$name.odb
  read_sdc $flow_dir/constraints/$design_name.$mode.sdc
  set_flow_environment
  set_wire_rc -clock -layer $::cts_wire_layer
}

# Mean clock arrival at the partition's registers behind its clock pin, at
# SS in ps, as the view session measured it
proc partition_latency {} {
  global project_build partition_latency
  set file [open [file join $project_build $partition_latency]]
  set value [string trim [read $file]]
  close $file
  return $value
}

# Instances of the hardened partition, by index
proc partition_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_master} continue
    regexp {(\d+)$} [$inst getName] -> index
    dict set found $index $inst
  }
  return [lsort -integer -stride 2 -index 0 $found]
}

# Free bands between the partitions as {y_low y_high} in microns, north
# strip included, south to north
proc free_bands {} {
  set core  [[ord::get_db_block] getCoreArea]
  set edges [list [micron [$core yMin]]]
  foreach {index inst} [partition_instances] {
    set box [$inst getBBox]
    lappend edges [micron [$box yMin]] [micron [$box yMax]]
  }
  lappend edges [micron [$core yMax]]
  set edges [lsort -real $edges]
  set bands {}
  foreach {low high} $edges {
    if {$high - $low > 1.0} { lappend bands [list $low $high] }
  }
  return $bands
}

# A cell that a repair step dropped over a partition goes straight north or
# south into the nearer free band, so that a bus repeater stays on its
# wire's column.
proc move_into_bands {} {
  set halo  $::partition_halo
  set boxes {}
  foreach {index inst} [partition_instances] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[micron [$box xMin]] - $halo}] [expr {[micron [$box yMin]] - $halo}] \
                        [expr {[micron [$box xMax]] + $halo}] [expr {[micron [$box yMax]] + $halo}]]
  }
  set core_low [micron [[[ord::get_db_block] getCoreArea] yMin]]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box    [$inst getBBox]
    set x      [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y      [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
    set height [micron [expr {[$box yMax] - [$box yMin]}]]
    foreach fence $boxes {
      lassign $fence x_low y_low x_high y_high
      if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} continue
      set below  [expr {$y_low - $height}]
      set target [expr {($y - $y_low < $y_high - $y && $below > $core_low) ? $below : $y_high}]
      $inst setLocation [$box xMin] [dbu $target]
      incr moved
      break
    }
  }
  return $moved
}

# The placement view's partition has had no hold repair of its own, so its
# inputs show hold misses that its routed view will not have. On that view
# the top repairs hold only on its own paths.
proc exclude_placement_view_hold {} {
  if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) eq "final"} return
  set_false_path -hold -to [get_pins -filter "direction == input" u_partition_*/*]
  puts "hold: partition inputs left out of hold repair on the placement view"
}

proc report_line {file text} {
  puts $text
  puts $file $text
}

# A delay buffer in front of each pin, named PREFIX_<pin> with its net
proc delay_buffers_before {pins prefix} {
  foreach pin $pins {
    set name [string map {\\ {} [ _ ] _ . _ $ _ / _} [get_full_name $pin]]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$::delay_buffer] 0] -load_pins $pin \
      -buffer_name ${prefix}_$name -net_name ${prefix}_${name}_net
  }
}

# Hold repair of the shift paths. In shift mode the scan inputs of every
# flop are selected, and apb_rst_n counts from the APB registers' mean
# arrival with a hold check, which the functional constraints drop. This
# pass adds those checks to the functional constraints and repairs them.
# The scan enable is held at the scan flops alone: held at the port it
# would stop the clock at every clock gate in OpenSTA. The reset's new input
# delay takes the mean arrival as a reference pin, which OpenSTA cannot take
# back, so it stays for the rest of the session, where the hold exception
# hides it again. The core reset's minimum input delay counts from the core
# registers' mean arrival, as the shift constraints have it; left out of
# this repair, its path into the core reset synchronizer missed hold by
# 36.4 ps in shift at SS (run sfb_top_relays). Here it is the lower of the
# mean arrivals at SS and FF as a number, which replaces the functional
# minimum delay for the repair and gives way to it again afterwards. A
# reference pin would also move the port's maximum delay, which it shares
# (the core reset's setup then read -950 ps in a trial), and could not be
# taken back.
proc repair_shift_hold {parasitics} {
  global scan_enable scan_master hold_margin

  unset_case_analysis [get_ports $scan_enable]
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name == $scan_master" *] -filter "name == SE"]
  set_case_analysis 1 $scan_enables
  set resets [get_ports {core_rst_n apb_rst_n}]
  unset_path_exceptions -hold -from $resets
  set_input_delay {*}[at_mean_arrival apb_clk] -min 0 -add_delay [get_ports apb_rst_n]
  set core_mean [expr {min([mean_clock_arrival core_clk SS], [mean_clock_arrival core_clk FF])}]
  set_input_delay -clock core_clk -min $core_mean [get_ports core_rst_n]
  # The partitions' reset pins carry a hold check in their views since the
  # fourth ECO round. The core reset's number above is the lower mean, FF's,
  # so at SS these checks read the difference of the two means (about
  # 250 ps) too early: the fourth round's first trial put that much delay
  # on the reset and broke its functional setup at SS by 125 ps. They are
  # left out of the resizer's repair and get delay buffers against their
  # slack at FF alone below; sign-off's own reference gave them +29.7 ps at
  # SS before that (probe on the third round's database).
  set partition_resets [get_pins -quiet u_partition_*/core_rst_n]
  # From the fourth ECO round on, new cells' names carry the round, since an
  # earlier round may have given the same pin a buffer of the same name.
  set tag [expr {[info exists ::eco_round] && $::eco_round >= 4 ? "eco${::eco_round}_" : ""}]
  if {[llength $partition_resets]} { set_false_path -hold -to $partition_resets }
  estimate_parasitics -$parasitics
  puts [format "shift: hold WNS %.1f ps before repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  repair_timing -hold -hold_margin $hold_margin

  # The resizer leaves the reset pin's path into the APB synchronizer, which
  # it reaches straight from the port buffer. Such endpoints get delay
  # buffers in front of them, one a round. The loop takes only paths from
  # the reset ports, since a delay buffer here does not look at setup: in
  # the fourth round's first trial it would have taken the request inputs
  # that the resizer had left for want of setup room at SS.
  for {set round 0} {$round < 4} {incr round} {
    set pins [lmap path [find_timing_paths -from $resets -path_delay min -slack_max 0 -group_path_count 20 \
                           -endpoint_path_count 1] {get_property $path endpoint}]
    if {![llength $pins]} break
    delay_buffers_before $pins ${tag}shift_hold_${round}
    estimate_parasitics -$parasitics
  }
  puts [format "shift: hold WNS %.1f ps after repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # The partitions' reset pins, against their slack at FF
  if {[llength $partition_resets]} {
    unset_path_exceptions -hold -to $partition_resets
    for {set round 0} {$round < 6} {incr round} {
      set pins [lmap path [find_timing_paths -from [get_ports core_rst_n] -to $partition_resets -path_delay min \
                             -scenes FF -slack_max $hold_margin -group_path_count 8 -endpoint_path_count 1] \
                  {get_property $path endpoint}]
      if {![llength $pins]} break
      delay_buffers_before $pins ${tag}reset_hold_${round}
      estimate_parasitics -$parasitics
    }
    set worst 1e30
    foreach path [find_timing_paths -from [get_ports core_rst_n] -to $partition_resets -path_delay min -scenes FF \
                    -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "shift: partitions' reset pins' hold at FF %.1f ps after repair" $worst]
  }

  set_false_path -hold -from $resets
  set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
  unset_case_analysis $scan_enables
  set_case_analysis 0 [get_ports $scan_enable]
  estimate_parasitics -$parasitics
}

# Nets shared by setup paths that miss at SS take no hold buffer. The
# resizer put a chain of them on l2_ready's enable tree, which every spare
# register's setup path crosses, rather than on the branches of the few
# registers that need the delay at FF. Each net with more than one load on
# a missing path is held while hold is repaired.
proc repair_hold_off_setup_paths {margin} {
  global hold_buffer_percent
  set held {}
  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 0 -group_path_count 2000 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] < 2} continue
      lappend held [get_full_name $net]
    }
  }
  set held [lsort -unique $held]
  puts "hold: [llength $held] nets of missing setup paths held during hold repair"
  if {[llength $held]} { set_dont_touch [get_nets $held] }
  repair_timing -hold -hold_margin $margin -max_buffer_percent $hold_buffer_percent
  if {[llength $held]} { unset_dont_touch [get_nets $held] }
}

# Global routing capacity. Only M7 crosses the partitions, so it keeps its
# full capacity. The lower layers give up some for pin access in the narrow
# channels and margins. In the side margins beside the partitions the
# vertical layers below M7 (M3 and M5) keep a tenth: in run sfb_top_relays
# the router took 179 of the 2,583 hop nets (those whose lane lies near a
# partition's east or west edge) off their lanes into the margins on M3 and
# M5, where a stage of about 100 um took 80 to 113 ps at SS, and relay 7's
# credit return and line missed setup by 227 and 142 ps.
proc set_top_routing_adjustments {} {
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M6 0.15
  set_global_routing_layer_adjustment M7 0.0
  set_macro_extension 2
  set core [[ord::get_db_block] getCoreArea]
  set low  [micron [$core yMin]]
  set high [lindex [lindex [free_bands] end] 0]
  set west_edge 1e9
  set east_edge -1e9
  foreach {index inst} [partition_instances] {
    set box [$inst getBBox]
    set west_edge [expr {min($west_edge, [micron [$box xMin]])}]
    set east_edge [expr {max($east_edge, [micron [$box xMax]])}]
  }
  set margins [list [list [micron [$core xMin]] $low [expr {$west_edge - $::partition_halo}] $high] \
                    [list [expr {$east_edge + $::partition_halo}] $low [micron [$core xMax]] $high]]
  foreach margin $margins {
    foreach layer {M3 M5} {
      set_global_routing_region_adjustment $margin -layer $layer -adjustment 0.9
    }
  }
  puts "route: M3 and M5 kept to a tenth in the side margins [join [lmap m $margins {format {%.2f %.2f %.2f %.2f} {*}$m}] {, }]"
}

# ============================================================================
# ECO stages on the routed top
# ============================================================================

# Pins over the slew limit at SS, from the checker's own report. A pin
# that the report names and the netlist has not stops the stage.
proc slew_violators {} {
  set file [file join $::build_dir reports ${::stage_name}_slew.rpt]
  report_check_types -max_slew -violators -scene SS > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { error "eco: no pin $name from the slew report" }
      lappend pins $pin
    }
  }
  return $pins
}

# The worst hold slack at any pin of a cell
proc cell_hold_slack {cell} {
  sta::worst_slack_cmd min
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# The stage's database, DEF, netlist and abstract, and its own extraction
proc write_eco_stage {stage_name} {
  global build_dir platform
  save_stage $stage_name
  write_def     $build_dir/$stage_name.def
  write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/$stage_name.v
  write_clipped_abstract $build_dir/$stage_name.lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/$stage_name.spef
}

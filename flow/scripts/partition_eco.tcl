# ============================================================================
# partition_eco.tcl
# Timing ECO on the routed partition
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/partition_stage.tcl

load_routed_stage 6_final func spef
report_stage_summary 7_eco_before

# ============================================================================
# Edit
# ============================================================================

# Detailed routing can leave a few paths that global routing had closed. The
# trim of hold-buffer chains runs again on them, timed on the extracted
# database, and the wires of every net that it joins are rerouted.
set eco_setup_floor 5.0
set eco_hold_floor  10.0
set block [ord::get_db_block]

set buffer_nets {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
  }
  dict set buffer_nets [$inst getName] $nets
}

# The cells that an edit adds, or gives a master of another footprint, have
# their signal nets routed again. A swap between threshold flavors keeps the
# footprint and the wires.
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
proc edited_cells {masters_before} {
  global buffer_nets
  set edited {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters_before $name]} {
      set before [dict get $masters_before $name]
      if {[regsub {_(R|L|SL)$} $before {}] eq [regsub {_(R|L|SL)$} $master {}]} continue
    }
    lappend edited $name
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    dict set buffer_nets $name $nets
  }
  return $edited
}

# The pin of a database name: a name that holds escaped brackets is a
# pattern of itself, one with bare brackets needs them escaped.
proc named_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_pins [string map {[ \\[ ] \\]} $name]] }
  return $pin
}

# The centroid of the cells of the given pins, in microns
proc pin_centroid {pins} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count / $micron}] [expr {$sum_y / $count / $micron}]]
}

remove_fillers

# The trim re-estimates the wires after each round. Here the extracted
# parasitics stay instead, so the estimate is set aside while it runs, and
# a joined net keeps its first part's parasitics until the extraction below.
rename estimate_parasitics estimate_parasitics_kept
proc estimate_parasitics {args} {}
set removed_buffers [trim_hold_buffers spef $eco_setup_floor $eco_hold_floor]
rename estimate_parasitics {}
rename estimate_parasitics_kept estimate_parasitics

# Slew on the extracted wires: the rebuilt partition's sign-off found 9
# pins up to 336 ps against the 320 ps limit at SS, behind long wires that
# the global router's estimate had kept under it. The driver of each such
# pin takes the LVT cell of the same footprint, which needs no new wire.
report_check_types -max_slew -violators > $build_dir/reports/7_eco_slew_before.rpt
set slew_report [open $build_dir/reports/7_eco_slew_before.rpt]
set slew_pins [lmap {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} [read $slew_report]] {set pin}]
close $slew_report
if {[sta::max_slew_violation_count] > 0 && ![llength $slew_pins]} {
  error "eco: [llength $slew_pins] slew pins read, [sta::max_slew_violation_count] counted"
}
set lvt_swaps {}
foreach pin_name [lsort -unique $slew_pins] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq ""} { set pin [get_pins $pin_name] }
  if {[get_property $pin direction] eq "output"} {
    set driver [get_cells -of_objects $pin]
  } else {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  }
  set inst [sta::sta_to_db_inst $driver]
  set master [[$inst getMaster] getName]
  if {![string match *_R $master] || [get_full_name $driver] in $lvt_swaps} continue
  set lvt [[ord::get_db] findMaster [string range $master 0 end-1]L]
  if {$lvt eq "NULL"} continue
  $inst swapMaster $lvt
  lappend lvt_swaps [get_full_name $driver]
}
puts "eco: [llength $slew_pins] pins over the slew limit, [llength $lvt_swaps] drivers to LVT ($lvt_swaps)"
puts "eco: slew violations after the swaps [sta::max_slew_violation_count]"

# A slew miss that the swap leaves lies behind a wire too long for any cell
# of the driver's footprint: the 64-entry eviction queue put twelve of its
# clock gates 60 um from the scan enable's buffer, whose branch reached
# 609 ps at their SE pins after global routing (run partition_route_6).
# The resizer buffers such nets, with the scan enable freed as at
# placement, since it leaves a constant net as it is. Each new buffer's
# nets are routed again below.
set slew_buffers {}
if {[sta::max_slew_violation_count] > 0} {
  set masters_before [cell_masters]
  unset_case_analysis [get_ports $scan_enable]
  repair_design
  set_case_analysis 0 [get_ports $scan_enable]
  set slew_buffers [edited_cells $masters_before]
}
puts "eco: [llength $slew_buffers] cells added or resized on nets over the slew limit ($slew_buffers)"
puts "eco: slew violations after the buffers [sta::max_slew_violation_count]"

# The resizer times new wires by its wire-load estimate, which kept the
# scan enable's branch (580 ps on the extracted wire, 31 ps at its driver)
# under the limit. The loads that still miss on a net get a buffer of their
# own at their centroid, and the net and the buffer's net are routed again.
report_check_types -max_slew -violators > $build_dir/reports/7_eco_slew_after.rpt
set slew_report [open $build_dir/reports/7_eco_slew_after.rpt]
set slew_loads {}
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} [read $slew_report]] {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  if {[get_property $pin direction] ne "input"} continue
  dict lappend slew_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
close $slew_report
set micron [$block getDbUnitsPerMicron]
dict for {net_name pins} $slew_loads {
  set masters_before [cell_masters]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [string map {[ \\[ ] \\]} $net_name]] -load_pins $pins \
    -location [pin_centroid $pins] \
    -buffer_name eco_slew_buffer -net_name eco_slew_net
  lappend slew_buffers {*}[edited_cells $masters_before]
}
puts "eco: [dict size $slew_loads] nets with loads over the slew limit buffered at those loads"
puts "eco: slew violations after the load buffers [sta::max_slew_violation_count]"

# Sign-off wants a buffer between each input port and its logic. The
# routing stage's repair left the scan enable's port driving scan
# registers and a clock gate beside its slew buffers (run
# sfb_partition_eco8), since the port's own buffer is skipped under case
# analysis. Those loads go behind one buffer at their centroid.
set scan_net [[$block findBTerm $scan_enable] getNet]
set direct_loads {}
foreach iterm [$scan_net getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} continue
  lappend direct_loads [named_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
}
set port_buffer {}
if {[llength $direct_loads]} {
  set masters_before [cell_masters]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$scan_net getName]] -load_pins $direct_loads \
    -location [pin_centroid $direct_loads] \
    -buffer_name eco_port_buffer -net_name eco_port_net
  set port_buffer [edited_cells $masters_before]
  lappend slew_buffers {*}$port_buffer
}
puts "eco: [llength $direct_loads] loads of $scan_enable behind a buffer of their own ($port_buffer)"

# Sign-off holds the clock arrival of each port register within 5% of the
# period (47.15 ps) of the mean arrival at all registers, at every corner.
# The registers nearest the tree's root stand furthest before the mean, and
# among them are port registers: the request buffer's head registers, at
# 47.9 ps before the mean at SS on the routed partition (run
# partition_route_6). A port register more than 40 ps before the mean at
# either loaded corner takes a clock buffer ahead of it, of the tree's own
# smallest size: one on the clock pin of its clock gate, which moves the
# gate and every register behind it and gives the gate's enable the same
# time, or one ahead of its own loads on the leaf net.
set port_early_limit 40.0
lassign [::clock_arrival::measure core_clk] clock_name clock_pins clock_means
set port_cells {}
foreach cell [port_registers] { dict set port_cells $cell 1 }
set early_gates {}
set early_loads {}
dict for {pin corners} $clock_pins {
  if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} continue
  set early 0.0
  dict for {corner time} $corners {
    set early [expr {max($early, [sta::time_sta_ui [expr {[dict get $clock_means $corner] - $time}]])}]
  }
  if {$early <= $port_early_limit} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver ne "" && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
    dict set early_gates [get_full_name [get_cells -of_objects $driver]] 1
  } else {
    dict lappend early_loads $net $pin
  }
}
set port_clock_buffers {}
foreach gate_name [dict keys $early_gates] {
  set gate [sta::sta_to_db_inst [get_cells -of_objects [named_pin "$gate_name/CLK"]]]
  lassign [$gate getLocation] x y
  set masters_before [cell_masters]
  insert_buffer -buffer_cell [lindex $cts_buffers 0] -net [get_nets -of_objects [named_pin "$gate_name/CLK"]] \
    -load_pins [named_pin "$gate_name/CLK"] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name eco_port_clock -net_name eco_port_clock_net
  lappend port_clock_buffers {*}[edited_cells $masters_before]
}
dict for {net pins} $early_loads {
  set masters_before [cell_masters]
  insert_buffer -buffer_cell [lindex $cts_buffers 0] -net $net -load_pins $pins \
    -location [pin_centroid $pins] \
    -buffer_name eco_port_clock -net_name eco_port_clock_net
  lappend port_clock_buffers {*}[edited_cells $masters_before]
}
puts "eco: of [dict size $port_cells] port registers, those over $port_early_limit ps before the mean clock\
      arrival lie behind [dict size $early_gates] clock gates and on [dict size $early_loads] leaf nets, which take\
      a clock buffer ($port_clock_buffers)"

# Clock pins over the slew limit at SS (flow/scripts/clock_pin_slew.tcl)
# lie at the far end of leaf nets whose wire is too long for the limit:
# the tree builder's clusters span up to 40 um, and on the routed
# partition 95 pins on 14 leaf nets stood over 60 ps at SS (up to 132.6 ps,
# global router's wires). The loads that miss on each net move to a copy
# of the net's driver at their centroid, fed from the driver's own input,
# so that they keep the tree level of their neighbours and the clock
# arrives as before; where every load of the net misses, the driver itself
# moves to their centroid. A net driven by a clock gate takes the tree's
# largest buffer at those loads instead.
source $flow_dir/scripts/clock_pin_slew.tcl
puts "eco: [::clock_pin_slew::line {clock pins before the split} $clock_slew_limit]"
set slew_clock_loads {}
foreach item [::clock_pin_slew::over $clock_slew_limit] {
  set pin [lindex $item 0]
  if {[get_property $pin direction] ne "input"} continue
  dict lappend slew_clock_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
set clock_splits {}
dict for {net_name pins} $slew_clock_loads {
  set net [get_nets [string map {[ \\[ ] \\]} $net_name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [$driver_inst getMaster]
  lassign [pin_centroid $pins] x y
  if {![string match BUF* [$master getName]]} {
    set masters_before [cell_masters]
    insert_buffer -buffer_cell [lindex $cts_buffers end] -net $net -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clock_split -net_name eco_clock_split_net
    lappend clock_splits {*}[edited_cells $masters_before]
    continue
  }
  set input_net [[$driver_inst findITerm A] getNet]
  set driver_net [[$driver_inst findITerm Y] getNet]
  # Where every load misses, a copy would leave the driver with none: the
  # driver itself moves to the loads' centroid, and its nets are routed
  # again.
  if {[llength $pins] == [llength [get_pins -of_objects $net -filter "direction == input"]]} {
    $driver_inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $driver_inst setPlacementStatus PLACED
    lappend clock_splits [$driver_inst getName]
    dict set buffer_nets [$driver_inst getName] [list [$input_net getName] [$driver_net getName]]
    continue
  }
  set number [llength $clock_splits]
  set copy [odb::dbInst_create $block $master eco_clock_split_copy$number]
  $copy setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block eco_clock_split_copy_net$number]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $copy_net
  }
  lappend clock_splits [$copy getName]
  dict set buffer_nets [$copy getName] [list [$input_net getName] [$copy_net getName] [$driver_net getName]]
}
puts "eco: [dict size $slew_clock_loads] leaf nets with clock pins over the slew limit split ($clock_splits)"
puts "eco: [::clock_pin_slew::line {clock pins after the split} $clock_slew_limit]"

# A clock gate whose enable still misses takes the LVT cell of its
# footprint, whose setup time at SS is about 20 ps shorter, and if it still
# misses, a buffer on its clock pin, which clocks the gate and its
# registers about 29 ps later at SS. The eviction queue's output and spare
# gates, 40 um from the evict_ready pin in the one-row floorplan, missed by
# 46.3 and 42.0 ps after detailed routing (run partition_route_6), by 25.2
# and 23.5 ps with the LVT cell, and met with 3.5 and 5.8 ps with both in a
# trial on the extracted wires. Their registers, which drive the evict_*
# pins, stood 58 ps before the partition's mean clock arrival and come
# closer to it; their input paths from the read slots gain the same.
proc failing_gates {} {
  set gates {}
  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set gate [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    if {[string match ICG* [[$gate getMaster] getName]]} { lappend gates $gate }
  }
  return $gates
}
set lvt_gates {}
foreach gate [failing_gates] {
  set master [[$gate getMaster] getName]
  if {![string match *_R $master]} continue
  $gate swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]L]
  lappend lvt_gates [$gate getName]
}
puts "eco: [llength $lvt_gates] clock gates to LVT ($lvt_gates)"
set gate_delays {}
foreach gate [failing_gates] {
  set clock_net [[$gate findITerm CLK] getNet]
  lassign [$gate getLocation] x y
  set masters_before [cell_masters]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [string map {[ \\[ ] \\]} [$clock_net getName]]] \
    -load_pins [get_pins [string map {[ \\[ ] \\]} "[$gate getName]/CLK"]] \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name eco_gate_delay -net_name eco_gate_clock
  lappend gate_delays {*}[edited_cells $masters_before]
}
puts "eco: [llength $gate_delays] clock gates delayed by a buffer on the clock pin ($gate_delays)"

# A clock gate is clocked about 230 ps before the registers it gates, so its
# enable has the least room of any path. Where a gate still misses and its
# enable driver, far from it, loads the enable alone, the driver moves
# beside the gate. The move comes last, since it hands the wire to the
# driver's own fan-in: moved ahead of the steps above, the spare gate's
# driver left the NOR2 before it driving 40 um, and evict_valid's path
# through it missed by 37.9 ps after routing (run partition_eco_4). On the
# earlier RTL the move alone mended such a gate (-35.4 ps at SS).
set moved_drivers {}
foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set gate [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm ENA] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [llength [$net getITerms]] != 2} continue
  lassign [$gate getLocation] x y
  $driver setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
  lappend moved_drivers [$driver getName]
  foreach iterm [$driver getITerms] {
    set driver_net [$iterm getNet]
    if {$driver_net ne "NULL" && [$driver_net getSigType] eq "SIGNAL"} {
      dict lappend buffer_nets [$driver getName] [$driver_net getName]
    }
  }
}
puts "eco: [llength $moved_drivers] clock-gate enable drivers moved beside their gates ($moved_drivers)"

# What setup misses remain, the resizer repairs on the extracted wires; the
# cells that it adds or resizes have their nets routed again below.
set masters_before [cell_masters]
rename estimate_parasitics estimate_parasitics_kept
proc estimate_parasitics {args} {}
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
rename estimate_parasitics {}
rename estimate_parasitics_kept estimate_parasitics
set setup_cells [edited_cells $masters_before]
puts "eco: [llength $setup_cells] cells added or resized by setup repair ($setup_cells)"
puts "eco: [slack_line {after setup repair}]"

# ============================================================================
# Hold at req_valid and core_rst_n for the top
# ============================================================================

# The top's sign-off of its fourth ECO round (runs sfb_top_eco6 and
# sfb_top_revb_eco6) missed hold at the partitions' req_valid, by 20.7 ps
# at SS and 15.7 ps at FF, and at core_rst_n in shift, by 19.9 ps at FF.
# The top times these pins from its own registers' mean clock arrival,
# which comes about 83 ps (FF) to 147 ps (SS) before the partition's, and
# at req_valid the top's setup at SS and hold together leave only 14 to
# 21 ps, so delay at the top cannot mend it (probe top_on_views_probe).
# Inside the partition the delay goes on the paths that set the pins' hold
# need: req_valid's short paths into the request counters, credits and
# ready register, not its setup path into the head clock gate (3.0 ps at
# SS), and core_rst_n's only path, into the reset synchronizer. Each pin's
# minimum input delay moves early by the gain asked of it, the resizer
# repairs the hold that this shows, and the shift is taken back.
# The delay is built of LVT cells, whose delay at SS is about 2.2 times
# their delay at FF against about 2.5 times for the regular ones, so a
# picosecond of hold at FF costs less setup at SS. For the same reason the
# reset path's own buffers take the LVT cell of the same footprint, which
# needs no new wire: its setup at SS (61.6 ps, the only check on its
# delay) is what bounds the gain there. The needs below are the top's
# misses plus 2 ps; the closing check holds the extracted gains to them.
set port_hold_gain {req_valid 27.0 core_rst_n 32.0}
set port_hold_need {req_valid {FF 17.7 SS 22.7} core_rst_n {FF 21.9}}

source $::env(FLOW_DIR)/scripts/eco_ports.tcl

unset_path_exceptions -hold -from [get_ports core_rst_n]
set port_hold_before {}
foreach port [dict keys $port_hold_gain] {
  foreach corner {FF SS} {
    dict set port_hold_before $port $corner [port_hold_slack $port $corner]
  }
}
set reset_ends [lsort -unique [lmap path [find_timing_paths -from [get_ports core_rst_n] -path_delay min \
                                             -group_path_count 10 -endpoint_path_count 1] \
                                 {get_full_name [get_property $path endpoint]}]]
if {[llength $reset_ends] != 1} {
  error "eco: core_rst_n reaches [llength $reset_ends] endpoints ($reset_ends), one expected"
}
set reset_swaps {}
foreach path [find_timing_paths -from [get_ports core_rst_n] -path_delay min -scenes FF -group_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)\S*_R$} $master]} continue
    $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]L]
    lappend reset_swaps [$inst getName]
  }
}
puts "eco: [llength $reset_swaps] buffers of the core reset's path to LVT ($reset_swaps)"

set outside [at_mean_arrival core_clk]
dict for {port gain} $port_hold_gain {
  set_input_delay {*}$outside -min [expr {-([dict get $port_hold_before $port FF] + $gain)}] [get_ports $port]
}
set names_before {}
foreach inst [$block getInsts] { dict set names_before [$inst getName] 1 }
# The repair keeps a margin, because a route moves hold at FF by some ps:
# the reroute of the edited nets left the rebuilt partition at -1.0 ps of
# hold at FF with none, and the new route below moves every path.
set eco_hold_margin 8.0
set regular_buffers [get_lib_cells {BUF*_R HB*_R}]
set_dont_use $regular_buffers
rename estimate_parasitics estimate_parasitics_kept
proc estimate_parasitics {args} {}
repair_timing -hold -hold_margin $eco_hold_margin
rename estimate_parasitics {}
rename estimate_parasitics_kept estimate_parasitics
unset_dont_use $regular_buffers
set_dont_use $dont_use_cells
set port_buffers {}
foreach inst [$block getInsts] {
  if {[dict exists $names_before [$inst getName]]} continue
  lappend port_buffers [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
  }
  dict set buffer_nets [$inst getName] $nets
}
foreach port [dict keys $port_hold_gain] {
  puts [format "eco: %s hold at FF %.1f ps before, %.1f ps after the repair, with its input %.1f ps early" \
          $port [dict get $port_hold_before $port FF] [port_hold_slack $port FF] \
          [expr {[dict get $port_hold_before $port FF] + [dict get $port_hold_gain $port]}]]
}
set_input_delay {*}$outside -min 0 [get_ports [dict keys $port_hold_gain]]
set_false_path -hold -from [get_ports core_rst_n]
puts "eco: [llength $port_buffers] hold buffers on the port paths ($port_buffers)"
# Cells that legalization moves count as edited, so that their nets are
# routed again, clock nets included.
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
source $flow_dir/scripts/eco_route.tcl
if {[llength $removed_buffers] || [llength $moved_drivers] || [llength $port_buffers] || [llength $slew_buffers] ||
    [llength $port_clock_buffers] || [llength $clock_splits] || [llength $gate_delays] || [llength $setup_cells]} {
  eco_detailed_placement
}
check_placement -verbose
set legalized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name] || [dict get $locations $name] eq [$inst getLocation]} continue
  lappend legalized $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict lappend buffer_nets $name [$net getName]
    }
  }
}
puts "eco: [llength $legalized] cells moved by legalization"

set rerouted_nets {}
foreach name [concat $removed_buffers $moved_drivers $port_buffers $slew_buffers $port_clock_buffers $clock_splits $gate_delays \
                      $setup_cells $legalized] {
  if {![dict exists $buffer_nets $name]} continue
  foreach net_name [dict get $buffer_nets $name] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net_name in $rerouted_nets} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted_nets $net_name
  }
}
puts "eco: removed [llength $removed_buffers] buffers, [llength $rerouted_nets] nets edited"

# The edited nets are routed in sessions of their own, with every other net
# held as it is (flow/scripts/eco_held_route.sh). Routed in this session,
# the detailed router passes over the whole block and routes untouched nets
# again: with a full global route it left 849 stuck markers on clock nets
# that no edit had touched (run partition_eco_4), with the guides of the
# routed database and its own ones over the edited nets' pins 2,214 after
# its first pass (run partition_eco_guides), and with every wire destroyed
# it routed the block clean but moved its timing by tens of ps (run
# partition_eco_7: -50.4 ps of setup at SS, -68.1 ps of hold at FF, 101
# slew misses). The edited database, its DEF and the port figures that the
# closing checks need are kept for those sessions.
save_stage 7_0_edit
write_def $build_dir/7_0_edit.def
set ports [open $build_dir/7_0_edit_ports.tcl w]
puts $ports "# Port hold figures of the timing ECO's edit session (flow/scripts/partition_eco.tcl)"
puts $ports [list set port_hold_before $port_hold_before]
puts $ports [list set port_hold_need $port_hold_need]
close $ports

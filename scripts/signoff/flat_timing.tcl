# ============================================================================
# flat_timing.tcl
# Flat timing of the whole hierarchy in one mode and corner
# ============================================================================

set root              $::env(PROJECT_ROOT)
set platform          $::env(FLOW_HOME)/platforms/asap7
set mode              $::env(FLAT_MODE)
set corner            $::env(FLAT_CORNER)
set top_netlist       $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set spef_dir          $::env(FLAT_SPEF_DIR)
set output            $::env(FLAT_OUTPUT)
set sdc               [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$root/flow/constraints/sfb_top.$mode.sdc"}]

set partitions  8
set period_ps   943.0
set path_count  20


file mkdir $output
set failures [dict create flat_timing 0 port_clocks 0]
set reasons  [dict create flat_timing {} port_clocks {}]

# Each failure counts against its check, named first in the text.
proc fail {text} {
  dict incr ::failures [lindex $text 0]
  dict lappend ::reasons [lindex $text 0] [string trim [lindex [split $text :] end]]
  puts "info  $text"
}

# ============================================================================
# Design
# ============================================================================

foreach file [list $top_netlist $partition_netlist $sdc] {
  if {![file exists $file]} {
    puts "FAIL  flat_timing $mode $corner: missing $file"
    if {$mode eq "func"} { puts "FAIL  port_clocks $corner: missing $file" }
    exit 1
  }
}

foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                 SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$corner] $group]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $top_netlist
read_verilog $partition_netlist
link_design sfb_top

# The stitched SPEF keeps each copy's inner nets under its own instance
# path, and joins every net through a partition pin into one network.
# OpenSTA files a net's parasitics under the highest net connected through
# hierarchical pins, so the top's and the partition's halves of such a net,
# read from their own files, replace each other. The SPEF is read again
# after the constraints, since set_load in the SDC is timed wrongly until
# then.
set partition_spef $spef_dir/partition_inner.spef
set top_spef       $spef_dir/top_inner.spef
set boundary_spef  $spef_dir/boundary.spef

proc read_parasitics {} {
  global partitions partition_spef top_spef boundary_spef
  for {set index 0} {$index < $partitions} {incr index} {
    if {[file exists $partition_spef]} {
      read_spef -path u_partition_$index $partition_spef
    }
  }
  foreach spef [list $top_spef $boundary_spef] {
    if {[file exists $spef]} {
      read_spef $spef
    }
  }
}

set flat_sdc $output/flat.sdc
set file [open $sdc]
set text [read $file]
close $file

# The copy takes the top's own registers as its port budgets' reference, as
# sign-off does (flat_reference.tcl).
set referenced [regsub -all -line {^source /opt/signoff/sdc\.tcl$} $text \
                  "&\nsource $root/scripts/signoff/flat_reference.tcl" text]
if {$referenced != 1} {
  fail "flat_timing $mode $corner: the constraints source the sign-off SDC library $referenced times, not once"
}
set file [open $flat_sdc w]
puts -nonewline $file $text
close $file

read_parasitics
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
read_parasitics

foreach spef [list $partition_spef $top_spef $boundary_spef] {
  if {![file exists $spef]} { fail "flat_timing $mode $corner: missing parasitics $spef" }
}

# ============================================================================
# The raw core reset across the two levels
# ============================================================================

# core_rst_n is asynchronous, and each level bounds its own part of it
# (specification, section 10). The top's functional constraints bound the
# pin's paths to one period without clock latency; at the top they end at
# each partition's core_rst_n pin. The partition's constraints bound the
# rest, from the same 283 ps input delay at its pin, to one period. Read
# flat, the top's bound alone would hold the whole path into a partition's
# synchronizer to one period, which neither level asks for. Paths through a
# partition's reset pin are therefore held to the two bounds together, and
# each part to its own level's bound below.
set reset_input_delay 283.0
set reset_pins {}
if {$mode eq "func"} {
  set reset_pins [get_pins -quiet u_partition_*/core_rst_n]
  if {[llength $reset_pins] != $partitions} {
    fail "flat_timing $mode $corner: [llength $reset_pins] partition reset pins found, not $partitions"
  } else {
    set_max_delay [expr {2 * $period_ps - $reset_input_delay}] -ignore_clock_latency \
      -from [get_ports core_rst_n] -through $reset_pins
  }
}

# A driver missing from its net's network, or loads that its network
# does not reach, would be timed without those wires. An output with no net
# at all (a clock tree's dummy load, a spare gate) has no wire to annotate
# and is listed apart. Every other line of the report fails the check.
report_parasitic_annotation -report_unannotated > $output/annotation.rpt
set annotation [open $output/annotation.rpt]
set lines [split [string trimright [read $annotation]] \n]
close $annotation

set section  ""
set counts   [dict create]
set listed   [dict create unannotated {} partial {}]
set open_outputs {}
set unparsed {}
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend listed $section $name
  } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
    continue
  } else {
    lappend unparsed $line
  }
}

if {[dict size $counts] != 2} {
  fail "flat_timing $mode $corner: parasitic annotation not reported"
} else {
  set missing {}
  foreach name [dict get $listed unannotated] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      lappend missing $name
    } elseif {$pin eq ""} {
      lappend unparsed $name
    } elseif {[$pin net] eq "NULL"} {
      lappend open_outputs $name
    } else {
      lappend missing $name
    }
  }
  foreach section {unannotated partial} {
    if {[llength [dict get $listed $section]] != [dict get $counts $section]} {
      fail "flat_timing $mode $corner: [dict get $counts $section] $section drivers counted, [llength [dict get $listed $section]] listed"
    }
  }
  set open_file [open $output/open_outputs.txt w]
  puts $open_file [join $open_outputs \n]
  close $open_file
  puts "info  flat_timing $mode $corner: [llength $open_outputs] outputs without a net, listed in open_outputs.txt"
  set partly [dict get $listed partial]
  if {[llength $missing] > 0 || [llength $partly] > 0} {
    set first [lindex [concat $missing $partly] 0]
    fail "flat_timing $mode $corner: [llength $missing] drivers without parasitics, [llength $partly] partly without (first $first)"
  }
}
if {[llength $unparsed] > 0} {
  fail "flat_timing $mode $corner: [llength $unparsed] annotation report lines not understood (first '[string map {: { }} [lindex $unparsed 0]]')"
}

# ============================================================================
# Slack
# ============================================================================

set boundary [get_pins -hierarchical u_partition_*/*]
if {[llength $boundary] == 0} {
  fail "flat_timing $mode $corner: no partition pins found"
}

proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set slack ""
  foreach path_end $ends {
    set value [get_property $path_end slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return $slack
}

set setup          [worst max]
set hold           [worst min]
set boundary_setup [worst max -through $boundary]
set boundary_hold  [worst min -through $boundary]

report_checks -path_delay max -through $boundary -group_path_count $path_count -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} > $output/boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count $path_count -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} > $output/boundary_hold.rpt
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 > $output/setup.rpt
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 > $output/hold.rpt

set figures [list setup $setup hold $hold boundary_setup $boundary_setup boundary_hold $boundary_hold]
set text {}
foreach {name value} $figures {
  if {$value eq ""} {
    fail "flat_timing $mode $corner: no $name path"
    lappend text "$name none"
  } else {
    lappend text [format "%s %.1f ps" $name $value]
    if {$value < 0} { fail [format "flat_timing %s %s: %s slack %.1f ps" $mode $corner $name $value] }
  }
}

# Each level's part of the raw reset's path into each partition: the top's
# from the source edge to the first cell behind the partition's pin, against
# one period; the partition's from there to its synchronizer, against one
# period less its pin's input delay and the synchronizer's setup.
if {[llength $reset_pins] == $partitions} {
  set reset_top ""
  set reset_partition ""
  set reset_file [open $output/reset_parts.rpt w]
  foreach pin $reset_pins {
    set instance [file dirname [get_full_name $pin]]
    set path_end [find_timing_paths -from [get_ports core_rst_n] -through $pin -path_delay max]
    if {[llength $path_end] != 1} {
      fail "flat_timing $mode $corner: no reset path through [get_full_name $pin]"
      continue
    }
    set at_pin ""
    foreach point [get_property $path_end points] {
      if {[string match $instance/* [get_full_name [get_property $point pin]]]} {
        set at_pin [get_property $point arrival]
        break
      }
    }
    if {$at_pin eq ""} {
      fail "flat_timing $mode $corner: reset path through [get_full_name $pin] has no cell behind the pin"
      continue
    }
    set at_end  [get_property [lindex [get_property $path_end points] end] arrival]
    set bound   [expr {2 * $period_ps - $reset_input_delay}]
    set setup   [expr {$bound - ($at_end + [get_property $path_end slack])}]
    set top_slack       [expr {$period_ps - $at_pin}]
    set partition_slack [expr {$period_ps - $reset_input_delay - $setup - ($at_end - $at_pin)}]
    puts $reset_file [format "%-16s pin %7.1f ps  end %7.1f ps  top slack %6.1f ps  partition slack %6.1f ps" \
                        $instance $at_pin $at_end $top_slack $partition_slack]
    if {$reset_top eq ""       || $top_slack < $reset_top}             { set reset_top $top_slack }
    if {$reset_partition eq "" || $partition_slack < $reset_partition} { set reset_partition $partition_slack }
  }
  # The edge that takes the pin's fall at each core synchronizer, the
  # strip's and every partition's: the first whose clock reaches the
  # synchronizer after the data, counted from the source edge that the input
  # delay refers to. Reported, not judged: the bounds above are the check.
  set takes {}
  foreach pattern [list {u_core_reset_sync.stage_1$_DFF_P_} {u_partition_*/u_reset_sync.stage_1$_DFF_P_}] {
    foreach cell [get_cells -quiet $pattern] {
      set name [get_full_name $cell]
      set path_end [find_timing_paths -from [get_ports core_rst_n] -to [get_pins $name/D] -path_delay max]
      set clock_pin [get_pins -quiet $name/CLK]
      if {[llength $path_end] != 1 || [llength $clock_pin] != 1} {
        fail "flat_timing $mode $corner: no reset path or clock at $name"
        continue
      }
      set data  [get_property [lindex [get_property $path_end points] end] arrival]
      set clock [get_property $clock_pin arrival_max_rise]
      set edge  [expr {int(ceil(($data - $clock) / $period_ps))}]
      if {$edge < 0} { set edge 0 }
      dict lappend takes $edge $name
      puts $reset_file [format "%-40s data %7.1f ps  clock %7.1f ps  taken at edge %d" $name $data $clock $edge]
    }
  }
  close $reset_file
  if {[dict size $takes]} {
    set edges {}
    foreach edge [lsort -integer [dict keys $takes]] {
      lappend edges "[llength [dict get $takes $edge]] at edge $edge"
    }
    puts "info  flat_timing $mode $corner: core synchronizers take the reset pin's fall [join $edges {, }]"
  } else {
    fail "flat_timing $mode $corner: no core reset synchronizer found"
  }
  if {$reset_top ne "" && $reset_partition ne ""} {
    lappend text [format "reset top part %.1f ps, partition part %.1f ps" $reset_top $reset_partition]
    foreach {part value} [list top $reset_top partition $reset_partition] {
      if {$value < 0} { fail [format "flat_timing %s %s: reset %s part slack %.1f ps" $mode $corner $part $value] }
    }
  }
}
set summary "flat_timing $mode $corner: [join $text {, }]"

# ============================================================================
# Clock at the port registers
# ============================================================================

# The registers behind the ports of each level, and their clock arrival
# against the mean of all of them. Only the functional core clock has a
# budget that counts from it.
if {$mode eq "func"} {
  set registers [::clock_arrival::latencies]
  set arrivals {}
  if {[dict exists $registers core_clk]} {
    dict for {pin corners} [dict get $registers core_clk] {
      dict set arrivals [get_full_name $pin] [expr {[lindex $corners 1] * 1e12}]
    }
  }

  proc register_pins {pins} {
    set found {}
    foreach pin $pins {
      dict set found [get_full_name $pin] 1
    }
    return $found
  }

  set top_inputs  [get_ports -filter "direction == input" {req_* l2_ready}]
  set top_outputs [get_ports -filter "direction == output" {req_ready* cpl_* l2_*}]
  set inner_inputs  {}
  set inner_outputs {}
  foreach pin $boundary {
    set name [lindex [split [get_full_name $pin] /] end]
    if {![regexp {^(req_|cpl_|evict_|flush_|cfg_)} $name]} continue
    if {[get_property $pin direction] eq "input"} { lappend inner_inputs $pin } else { lappend inner_outputs $pin }
  }

  # Starts and ends of the port paths: clock pins of registers
  set top_ports [dict merge \
    [register_pins [get_fanin -to $top_outputs -flat -startpoints_only]] \
    [register_pins [get_fanout -from $top_inputs -flat -endpoints_only]]]
  set partition_ports [dict merge \
    [register_pins [get_fanin -to $inner_outputs -flat -startpoints_only]] \
    [register_pins [get_fanout -from $inner_inputs -flat -endpoints_only]]]

  proc clock_pins {pins arrivals} {
    set found {}
    foreach name [dict keys $pins] {
      regsub {/[^/]+$} $name {} instance
      foreach candidate [list $name $instance/CLK $instance/clk $instance/wclk $instance/rclk] {
        if {[dict exists $arrivals $candidate]} { dict set found $candidate [dict get $arrivals $candidate] }
      }
    }
    return $found
  }

  set levels [dict create \
    top       [clock_pins $top_ports $arrivals] \
    partition [clock_pins [dict filter $partition_ports script {name value} {string match u_partition_* $name}] $arrivals]]

  set all {}
  dict for {level pins} $levels { set all [dict merge $all $pins] }
  set limit [expr {max(0.05 * $period_ps, 30.0)}]
  set clock_text {}
  if {[dict size $all] == 0} {
    fail "port_clocks $corner: no port register with a core_clk arrival"
  } else {
    set values [dict values $all]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set table [open $output/port_clocks.rpt w]
    dict for {level pins} $levels {
      if {[dict size $pins] == 0} {
        fail "port_clocks $corner: no $level port register"
        continue
      }
      set level_values [dict values $pins]
      set low  [tcl::mathfunc::min {*}$level_values]
      set high [tcl::mathfunc::max {*}$level_values]
      set level_mean [expr {[tcl::mathop::+ {*}$level_values] / [llength $level_values]}]
      lappend clock_text [format "%s %d registers, insertion %.1f ps (%.1f to %.1f), skew %.1f ps" \
                            $level [dict size $pins] $level_mean $low $high [expr {$high - $low}]]
      dict for {pin value} $pins {
        puts $table [format "%-10s %8.1f  %s" $level $value $pin]
      }
    }
    close $table
    set spread [expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}]
    lappend clock_text [format "furthest %.1f ps from the mean %.1f ps (limit %.1f)" $spread $mean $limit]
    if {$spread > $limit} {
      fail [format "port_clocks %s: a port register %.1f ps from the mean (limit %.1f)" $corner $spread $limit]
    }
    set clock_summary "port_clocks $corner: [join $clock_text {; }]"
    set figure [open $output/port_clocks.txt w]
    puts $figure $clock_summary
    close $figure
  }
}

# ============================================================================
# Verdict
# ============================================================================

set verdicts [list flat_timing $summary]
if {$mode eq "func"} {
  lappend verdicts port_clocks [expr {[info exists clock_summary] ? $clock_summary : "port_clocks $corner: not measured"}]
}
set exit_code 0
foreach {check text} $verdicts {
  if {[dict get $failures $check]} {
    puts "FAIL  $text; [join [dict get $reasons $check] {; }]"
    set exit_code 1
  } else {
    puts "pass  $text"
  }
}
exit $exit_code

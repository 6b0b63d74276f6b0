# ============================================================================
# top_on_views_probe.tcl
# Probe run top_on_views_probe: the top as a sign-off run laid it out and
# extracted it, timed at one corner on a chosen folder of partition views.
# It reads the layout copy, SPEF and library list that the sign-off run
# SIGNOFF_RUN (a folder under build/signoff) wrote for its timing, swaps
# the partition's view for VIEWS/sfb_partition_CORNER.lib, and reads the
# top's SDC of MODE. It reports the hold or setup misses (SIDES), counted
# at the partitions' pins and by pin name, and, for the pins named in
# PINS, their setup and hold slack and the sum of the two. With
# PIN_MARGINS set, it writes to that file the worst setup and hold slack
# through every pin of each partition but the wide request inputs (all
# req_* but req_valid and req_ready), one line a pin.
#
#   SIGNOFF_RUN=build/signoff/sfb_top_release CORNER=FF MODE=func SIDES=min \
#   VIEWS=build/sfb_partition/views PINS='u_partition_*/req_valid' \
#   openroad -no_init -no_splash -exit -threads 2 runs/probes/top_on_views_probe.tcl
# ============================================================================

namespace eval ::so {}
set corner $::env(CORNER)
set mode   $::env(MODE)
set views  [file normalize $::env(VIEWS)]
set run    [file normalize $::env(SIGNOFF_RUN)]

# The sign-off run's own loading: its library list, layout copy and SPEF
set file [open $run/timing/func/$corner/sta.tcl]
set lines [split [read $file] "\n"]
close $file
foreach line [lrange $lines 0 12] {
  if {[string match "set ::so::*" $line]} { eval $line }
}
set index [lsearch -glob $::so::libs *sfb_partition_*]
if {$index < 0} { error "probe: no partition view in the sign-off run's library list" }
set ::so::libs [lreplace $::so::libs $index $index $views/sfb_partition_$corner.lib]

suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
read_spef $::so::spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc [file dirname [file dirname [file normalize [info script]]]]/../flow/constraints/sfb_top.$mode.sdc
puts "probe: $corner $mode on $views/sfb_partition_$corner.lib, layout $::so::odb"

foreach side [expr {[info exists ::env(SIDES)] ? $::env(SIDES) : ""}] {
  set paths [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set on_partitions 0
  set worst 1e30
  set classes {}
  set shown {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {[regexp {^u_partition_\d+/([^\[]+)} $endpoint -> pin]} {
      incr on_partitions
      dict incr classes $pin
    }
    if {[llength $shown] < 10} {
      lappend shown [format "  %.1f %s <- %s" $slack $endpoint [get_full_name [get_property $path startpoint]]]
    }
  }
  puts [format "probe: %s %s %s misses %d (at partition pins %d), worst %s" $corner $mode $side \
          [llength $paths] $on_partitions [expr {[llength $paths] ? [format %.1f $worst] : "none"}]]
  puts "probe: by pin name: $classes"
  puts [join $shown "\n"]
}

foreach pattern [expr {[info exists ::env(PINS)] ? $::env(PINS) : ""}] {
  foreach pin [get_pins $pattern] {
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0] slack]
    puts [format "probe: %s %s %-32s setup %7.1f hold %7.1f sum %7.1f" $corner $mode [get_full_name $pin] \
            $setup $hold [expr {$setup + $hold}]]
  }
}

if {[info exists ::env(PIN_MARGINS)]} {
  set out [open $::env(PIN_MARGINS) w]
  puts $out "# pin direction setup_ps hold_ps ($corner $mode)"
  foreach cell [get_cells u_partition_*] {
    foreach pin [get_pins -of_objects $cell] {
      set name [get_full_name $pin]
      if {[string match */core_clk $name] || [regexp {/req_(?!valid|ready)} $name]} continue
      set row [list $name [get_property $pin direction]]
      foreach side {max min} {
        set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
        lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      }
      puts $out [join $row " "]
    }
  }
  close $out
}

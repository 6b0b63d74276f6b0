# ============================================================================
# shift_links.tcl
# Every scan chain link timed in shift mode
# ============================================================================

# Reads a level's database (SHIFT_ODB) with its committed shift constraints
# (or SHIFT_SDC) and requires a finite hold slack at the scan input of every scan flop, so
# that no chain link is left untimed, as a clock gate whose SE is held
# constant leaves the registers behind it.

set root      [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set odb_file  $::env(SHIFT_ODB)
set level     $::env(SHIFT_LEVEL)
set sdc_file  [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$root/flow/constraints/$level.shift.sdc"}]
set platform  $::env(FLOW_HOME)/platforms/asap7

proc fail {text} {
  puts "FAIL  shift_links $::level: $text"
  exit 1
}

foreach file [list $odb_file $sdc_file] {
  if {![file readable $file]} { fail "missing $file" }
}

foreach vt {R L SL} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz
                 OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT_SS] $group]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib [split [expr {[info exists ::env(SHIFT_EXTRA_LIBS)] ? $::env(SHIFT_EXTRA_LIBS) : ""}]] {
  if {$lib ne ""} { read_liberty $lib }
}
read_db $odb_file
read_sdc $sdc_file

set links [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SI"]
if {[llength $links] == 0} { fail "no scan flop in $odb_file" }

set untimed {}
foreach pin $links {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack eq "-INF" || abs($slack) > 1e6} {
    lappend untimed [get_full_name $pin]
  }
}

if {[llength $untimed] > 0} {
  puts "info  shift_links $level: untimed, for example [lrange $untimed 0 2]"
  fail "[llength $untimed] of [llength $links] scan inputs have no hold check in shift mode"
}
puts "pass  shift_links $level: [llength $links] scan inputs, each with a hold check in shift mode"

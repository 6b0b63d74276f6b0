# ============================================================================
# flow_miss.tcl
# A stage's closing check that fails: stop the stage, or record the miss
# ============================================================================

# The closing checks of the ECO stages judge a stage's result after its
# outputs are written. Each failing check calls flow_miss with its text and
# figure. The make recipe names the stage's miss file (MISS_FILE) and
# empties it before the stage runs; the miss is written there in either
# mode. FLOW_MISSES selects what follows:
#
#   stop    (the default) the stage stops with the miss as its error, and
#           make removes the target so that the stage runs again;
#   record  the stage goes on, and its outputs stand for the stages after
#           it. 'make signoff' runs so, so that every level reaches the
#           sign-off command with its misses, and 'make flow-misses' lists
#           every recorded miss at its end and fails on any.
#
# A check that cannot run (a missing report, an unread figure) is an error
# in both modes, not a miss.

proc flow_miss {text} {
  set mode stop
  if {[info exists ::env(FLOW_MISSES)] && $::env(FLOW_MISSES) ne ""} {
    set mode $::env(FLOW_MISSES)
  }
  if {$mode ni {stop record}} {
    error "flow miss: FLOW_MISSES is '$mode', expected stop or record; miss: $text"
  }
  if {![info exists ::env(MISS_FILE)] || $::env(MISS_FILE) eq ""} {
    error "flow miss: no MISS_FILE for the stage; miss: $text"
  }
  file mkdir [file dirname $::env(MISS_FILE)]
  set handle [open $::env(MISS_FILE) a]
  puts $handle $text
  close $handle
  if {$mode eq "stop"} {
    error $text
  }
  puts "MISS: $text"
}

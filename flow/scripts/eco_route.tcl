# ============================================================================
# eco_route.tcl
# Detailed routing of an ECO stage, with nets whose pins lost access routed
# again
# ============================================================================

# The detailed router can stop with DRT-1231 on a pin without an access
# point, on a net that the edit did not touch: the top's first ECO trial
# stopped so on a receive-buffer register's SE pin, and the partition's ECO
# on a cell's output with no edit at all, after the fillers were taken out
# and the cells legalized again. The wires of each net so named are
# destroyed, and the router runs again, at most four times in all. The log
# names each pin as the database stores it, brackets escaped; the plain form
# is tried as well.

proc access_failures {log_file} {
  set log [open $log_file]
  set text [read $log]
  close $log
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc eco_detailed_route {log_file args} {
  set block [ord::get_db_block]
  set cleared {}
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$args} message]} break
    set new_pins [lmap pin [access_failures $log_file] {expr {$pin in $cleared ? [continue] : $pin}}]
    if {$attempt >= 4 || ![string match *DRT-1231* $message] || ![llength $new_pins]} {
      error "eco: detailed routing stopped: $message"
    }
    foreach pin $new_pins {
      set slash [string last / $pin]
      set name  [string range $pin 0 [expr {$slash - 1}]]
      set inst  [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
      if {$inst eq "NULL"} { error "eco: no instance for pin $pin" }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend cleared $pin
    }
    puts "eco: detailed routing stopped on [llength $new_pins] pins without access; their nets are routed again"
  }
  return [llength $cleared]
}

# Legalization mirrors cells that it does not move: on the rebuilt
# partition's routed database, detailed_placement changed the orientation
# of 13,185 cells and moved none, which left their routed wires off their
# pins (an extraction then found 2,224 nets without connections). A cell
# that keeps its location gets its orientation back, so that only moved
# cells need new wires.
proc eco_detailed_placement {args} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  detailed_placement {*}$args
  # Only an orientation that was legal in its row is given back. A cell that
  # the ECO has just made stands in R0 until legalization, and given back
  # R0 in a flipped row it put its VDD pin on the VSS rail (a clock pad of
  # run sfb_top_eco_1: a VDD-VSS short and two rail pieces cut off).
  set row_orients {}
  foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
  }
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] location orient
    set y [lindex $location 1]
    if {![dict exists $row_orients $y]} continue
    set legal [expr {[dict get $row_orients $y] eq "R0" ? {R0 MY} : {MX R180}}]
    if {[lsearch -exact $legal $orient] < 0} continue
    if {[$inst getLocation] eq $location && [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr restored
    }
  }
  puts "eco: $restored cells mirrored by legalization in place keep their orientation"
  return $restored
}

# ============================================================================
# top_relays.tcl
# Eviction relays into their partitions' channels
# ============================================================================

# Each relay stands in the band above its partition, beside the eviction
# pins, before global placement, so that the placer sees where the long
# hops start. The relay is found by its registers' names and the gates
# between them and the partition's pins, found backwards from the
# registers' inputs and from the partition's evict_ready, flush_req and
# cfg_* pins, which the relay drives. A gate joins only when all
# its loads are already in the relay, so that no shared gate leaves the
# strip. A line or data register stands over the pin that it samples, a
# gate or register that drives a pin over that pin, the rest of the relay
# over the evict_valid pin, in the band's first
# relay_rows rows. The cells stay fixed through global placement.

# Instance name without the escapes that the netlist reader keeps
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc sequential {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

proc relay_cells {index partition} {
  set prefix "gen_relay\[$index\].u_evict_relay."
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [plain_name $inst]] == 0} { dict set members [$inst getName] $inst }
  }

  # Backwards from the registers' data inputs and the partition's ready pin
  set frontier {}
  dict for {name inst} $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} { lappend frontier $iterm }
    }
  }
  foreach iterm [$partition getITerms] {
    if {[regexp {^(evict_ready|flush_req|cfg_valid|cfg_region_log2)} [[$iterm getMTerm] getName]]} {
      lappend frontier $iterm
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[dict exists $members [$inst getName]] || [[$inst getMaster] isBlock] || [sequential $inst]} continue
        set inside 1
        foreach load [[$driver getNet] getITerms] {
          if {$load eq $driver} continue
          set owner [$load getInst]
          if {$owner ne $partition && ![dict exists $members [$owner getName]]} { set inside 0; break }
        }
        if {!$inside || [llength [[$driver getNet] getBTerms]]} continue
        dict set members [$inst getName] $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend next $input }
        }
      }
    }
    set frontier $next
  }
  return $members
}

# Column of the partition pin that a cell's inputs reach, else the
# evict_valid pin's
proc relay_column {inst partition} {
  foreach direction {input output} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] eq $partition} { return [lindex [$other getAvgXY] 1] }
      }
    }
  }
  return [lindex [[$partition findITerm evict_valid] getAvgXY] 1]
}

set relay_rows_y {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set relay_rows_y $row_y [$row getOrient]
}
set relay_row_list [lsort -integer [dict keys $relay_rows_y]]

set relays {}
set relay_bands [free_bands]

foreach {index partition} [partition_instances] {
  set band  [lindex $relay_bands [expr {[llength $relay_bands] - 1 - $index}]]
  set floor [dbu [expr {[lindex $band 0] + $partition_halo}]]
  set first [lsearch -exact $relay_row_list [lindex [lmap y $relay_row_list {expr {$y >= $floor ? $y : [continue]}}] 0]]

  set members [relay_cells $index $partition]
  dict set relays $index $members
  set count 0
  dict for {name inst} $members {
    set y [lindex $relay_row_list [expr {$first + $count % $relay_rows}]]
    set x [expr {[relay_column $inst $partition] - [[$inst getMaster] getWidth] / 2}]
    $inst setOrient [dict get $relay_rows_y $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr count
  }
  puts "relay: [dict size $members] cells of relay $index above [$partition getName]"
}

# ============================================================================
# partition_revb_eco.tcl
# Revision B count rule on the routed partition
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/partition_stage.tcl

read_libraries
read_db $build_dir/8_supply.odb
set_flow_environment
set_wire_rc -clock -layer $clock_wire_layer
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_1_clock.spef
}
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/$level.func.sdc
set_propagated_clock [all_clocks]

set block      [ord::get_db_block]
set db         [ord::get_db]
set start_time [clock seconds]

# ============================================================================
# Cell functions
# ============================================================================

# OpenSTA keeps no function strings for Tcl, so they are read from the
# kit's SS Liberty files and turned into bitwise Tcl expressions.
set functions {}
foreach vt $vt_flavors {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz
                 OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz} {
    set file [open $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT_SS] $group] rb]
    set text [zlib gunzip [read $file]]
    close $file
    set cell ""
    set pin  ""
    foreach {match cell_name pin_name function} \
        [regexp -all -inline {cell \((\w+)\)|pin \((\w+)\)|\sfunction : "([^"]*)"} $text] {
      if {$cell_name ne ""} {
        set cell $cell_name
      } elseif {$pin_name ne ""} {
        set pin $pin_name
      } elseif {$function ne ""} {
        # A tie-high cell gives 1 in every pattern.
        if {$function eq "1"} {
          set function -1
        }
        regsub -all {[A-Za-z_]\w*} $function {$in(&)} function
        dict set functions $cell $pin [string map {! ~ * & + |} $function]
      }
    }
  }
}

# ============================================================================
# Simulation of the decision logic
# ============================================================================

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Combinational fan-in of the given nets, in order from the leaves: register
# and macro outputs, ties and ports
proc fan_in {nets} {
  set order {}
  set seen  {}
  set stack {}
  foreach net $nets { lappend stack [list $net 0] }
  while {[llength $stack]} {
    lassign [lindex $stack end] net expanded
    set stack [lrange $stack 0 end-1]
    set iterm [driver $net]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {![dict exists $::functions [[$inst getMaster] getName]]} continue
    if {$expanded} {
      lappend order $inst
      continue
    }
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    lappend stack [list $net 1]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend stack [list [$input getNet] 0]
      }
    }
  }
  return $order
}

# Values of every net in the fan-in, one bit a pattern. Leaves missing
# from the given values take random bits.
proc simulate {cells values width} {
  set mask [expr {(1 << $width) - 1}]
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    array unset in
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {![dict exists $values $net]} {
        dict set values $net [random_bits $width 0.5]
      }
      set in([[$iterm getMTerm] getName]) [dict get $values $net]
    }
    dict for {pin function} [dict get $::functions $master] {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict set values $net [expr "($function) & $mask"]
      }
    }
  }
  return $values
}

proc random_bits {width probability} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits [expr {rand() < $probability}]
  }
  return [expr "0b[join $bits {}]"]
}

proc pack {bits} {
  return [expr "0b[join $bits {}]"]
}

# ============================================================================
# Signals of each bank
# ============================================================================

set ways        4
set entry_bits  23
set tag_bits    18
set valid_bit   19
set count_bits  {20 21 22}
set width       4096
set mask        [expr {(1 << $width) - 1}]

proc bank_prefix {bank} {
  return "g_bank\\\[$bank\\\].u_bank"
}

proc register {bank name} {
  set inst [$::block findInst "[bank_prefix $bank].$name\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "revb: no register $name in bank $bank"
  }
  return $inst
}

proc register_bit {bank name index} {
  return [register $bank "$name\\\[$index\\\]"]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "revb: [$inst getName]/$pin is not connected"
  }
  return $net
}

# The stored entries come from the tag macros, ways 0 and 1 from the low
# macro and ways 2 and 3 from the high one.
proc stored_net {bank way bit} {
  set macro [$::block findInst "[bank_prefix $bank].u_tag_[expr {$way < 2 ? "low" : "high"}].u_macro"]
  if {$macro eq "NULL"} {
    error "revb: no tag macro for way $way in bank $bank"
  }
  return [pin_net $macro "rdata_out\[[expr {($way % 2) * $::entry_bits + $bit}]\]"]
}

# Earliest net that carries a reference function, in either polarity
proc find_carrier {values depth reference what} {
  set best {}
  dict for {net value} $values {
    if {![dict exists $depth $net] || [$net getSigType] ne "SIGNAL"} continue
    foreach polarity {1 0} candidate [list $reference [expr {$reference ^ $::mask}]] {
      if {$value == $candidate} {
        set key [expr {[dict get $depth $net] * 1000 + [llength [$net getITerms]]}]
        if {$best eq "" || $key < [lindex $best 2]} {
          set best [list $net $polarity $key]
        }
      }
    }
  }
  if {$best eq ""} {
    error "revb: no net carries $what"
  }
  return [lrange $best 0 1]
}

# Finds, by simulation, the nets that carry each way's current count bits
# and its tag match, in either polarity. With 512 patterns a net that
# differs from bank 3's way 1 hit only in rare cases was taken, hence 4096. The patterns favour tags equal to
# the lookup tag and saturated counts, so that hits and saturation occur.
# A match is taken with or without the flush term, since the new logic
# uses it only together with a hit. The equivalence check proves the result.
proc find_bank_signals {bank} {
  global ways entry_bits tag_bits valid_bit count_bits width mask

  set hit_net [pin_net [register $bank decision_hit] D]
  set roots   [list $hit_net]
  for {set way 0} {$way < $ways} {incr way} {
    foreach bit $count_bits {
      lappend roots [pin_net [register_bit $bank decision_entries [expr {$way * $entry_bits + $bit}]] D]
    }
  }
  set cells [fan_in $roots]

  set takes {}
  foreach name {lookup_take_one lookup_take_two lookup_take_stored} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits [expr {rand() < 0.5}] }
    lappend takes $bits
  }
  set lookup {}
  for {set bit 0} {$bit < $tag_bits} {incr bit} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits [expr {rand() < 0.5}] }
    lappend lookup $bits
  }

  # Register values are set on QN, the only output of the scan flops.
  set values {}
  foreach name {lookup_take_one lookup_take_two lookup_take_stored} bits $takes {
    dict set values [pin_net [register $bank $name] QN] [expr {[pack $bits] ^ $mask}]
  }
  for {set bit 0} {$bit < $tag_bits} {incr bit} {
    dict set values [pin_net [register_bit $bank lookup_tag $bit] QN] \
      [expr {[pack [lindex $lookup $bit]] ^ $mask}]
  }

  set matches {}
  set counts  {}
  for {set way 0} {$way < $ways} {incr way} {
    set entry {}
    foreach source {decision previous stored} {
      set equal {}
      for {set i 0} {$i < $width} {incr i} { lappend equal [expr {rand() < 0.7}] }
      set fields {}
      for {set bit 0} {$bit < $entry_bits} {incr bit} {
        set bits {}
        for {set i 0} {$i < $width} {incr i} {
          if {$bit < $tag_bits && [lindex $equal $i]} {
            lappend bits [lindex $lookup $bit $i]
          } elseif {$bit == $valid_bit} {
            lappend bits [expr {rand() < 0.8}]
          } elseif {$bit in $count_bits} {
            lappend bits [expr {rand() < 0.75}]
          } else {
            lappend bits [expr {rand() < 0.5}]
          }
        }
        set field [pack $bits]
        lappend fields $field
        set index [expr {$way * $entry_bits + $bit}]
        switch $source {
          decision { dict set values [pin_net [register_bit $bank decision_entries $index] QN] [expr {$field ^ $mask}] }
          previous { dict set values [pin_net [register_bit $bank previous_entries $index] QN] [expr {$field ^ $mask}] }
          stored   { dict set values [stored_net $bank $way $bit] $field }
        }
      }
      lappend entry $fields
    }

    # Same-set bypass, tag compare and count of the RTL
    set take_one    [pack [lindex $takes 0]]
    set take_two    [pack [lindex $takes 1]]
    set take_stored [pack [lindex $takes 2]]
    set bypassed {}
    for {set bit 0} {$bit < $entry_bits} {incr bit} {
      lappend bypassed [expr {($take_one & [lindex $entry 0 $bit]) | ($take_two & [lindex $entry 1 $bit])
                              | ($take_stored & [lindex $entry 2 $bit])}]
    }
    set match [lindex $bypassed $valid_bit]
    for {set bit 0} {$bit < $tag_bits} {incr bit} {
      set match [expr {$match & ~([lindex $bypassed $bit] ^ [pack [lindex $lookup $bit]]) & $mask}]
    }
    lappend matches $match
    set count {}
    foreach bit $count_bits { lappend count [lindex $bypassed $bit] }
    lappend counts $count
  }

  set values [simulate $cells $values $width]
  set hit    [dict get $values $hit_net]

  # Earliest net of each function: the fewest cells from the leaves
  set depth {}
  foreach inst $cells {
    set level 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $depth [$iterm getNet]]} {
        set level [expr {max($level, [dict get $depth [$iterm getNet]])}]
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set depth [$iterm getNet] [expr {$level + 1}]
      }
    }
  }
  set signals [dict create hit [list $hit_net 1] gated 1]
  for {set way 0} {$way < $ways} {incr way} {
    set match [lindex $matches $way]
    if {($match & $hit) == 0 || ($match & ~$hit & $mask) == 0} {
      error "revb: the patterns give way $way of bank $bank no hit, or no match under a flush"
    }
    if {[catch {find_carrier $values $depth [expr {$match & $hit}] "the hit of way $way in bank $bank"} found]} {
      set found [find_carrier $values $depth $match "the tag match of way $way in bank $bank"]
      dict set signals gated 0
    }
    dict set signals match$way $found
    foreach bit {0 1 2} {
      dict set signals count$way$bit \
        [find_carrier $values $depth [lindex $counts $way $bit] "count bit $bit of way $way in bank $bank"]
    }
  }
  return $signals
}

expr {srand(7)}
set bank_signals {}
foreach bank {0 1 2 3} {
  dict set bank_signals $bank [find_bank_signals $bank]
  set line "revb: bank $bank"
  dict for {name found} [dict get $bank_signals $bank] {
    if {$name eq "gated"} continue
    lassign $found net polarity
    append line " $name=[expr {$polarity ? "" : "~"}][$net getName]"
  }
  puts $line
}

# ============================================================================
# Edit
# ============================================================================

remove_fillers

set added   {}
set spares  {}
set touched {}

# Spares left by placement beside each bank's decision logic
set free_spares {0 {} 1 {} 2 {} 3 {}}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g_bank_(\d+)_u_bank_\d+$} [$inst getName] - bank]} {
    dict lappend free_spares $bank $inst
  }
}

# One gate of the new logic: a spare of its function where one is left and
# allowed, else a new cell named after its output net. Yosys reads a cell
# and a net of the same name as a conflict, hence the suffix.
proc gate {bank name function master inputs {use_spare 1}} {
  global block db added spares touched free_spares

  set inst NULL
  set left {}
  foreach spare [dict get $free_spares $bank] {
    if {$use_spare && $inst eq "NULL" && [string match ${function}x* [[$spare getMaster] getName]]} {
      set inst $spare
    } else {
      lappend left $spare
    }
  }
  dict set free_spares $bank $left

  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
    lappend spares $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_gate]
    lappend added $inst
  }

  set net [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $net
  dict for {pin input} $inputs {
    [$inst findITerm $pin] connect $input
    lappend touched [$input getName]
  }
  lappend touched $name
  return $net
}

# A found signal in the polarity that a gate needs
proc polarity {bank name signal wanted} {
  lassign $signal net polarity
  if {$polarity == $wanted} {
    return $net
  }
  return [gate $bank ${name}_inverted INV INVx1_ASAP7_75t_L [dict create A $net]]
}

# In the halve case a way that did not hit takes its current count shifted
# right, and a saturated way that hit goes from 7 to 4. Every other case
# keeps revision A's next count, which is the last input of each D pin's
# gate, since it is the latest signal of the loop.
foreach bank {0 1 2 3} {
  set signals [dict get $bank_signals $bank]
  set prefix  revb_bank$bank

  for {set way 0} {$way < $ways} {incr way} {
    # Count bits are used inverted.
    set inputs {}
    foreach pin {A B C} bit {0 1 2} {
      set count($way,$bit) [polarity $bank ${prefix}_count${way}_$bit [dict get $signals count$way$bit] 0]
      dict set inputs $pin $count($way,$bit)
    }
    set saturated($way) [gate $bank ${prefix}_saturated$way NOR3 NOR3x1_ASAP7_75t_L $inputs]
    set hit_way($way)   [polarity $bank ${prefix}_hit$way [dict get $signals match$way] 1]
    set missed($way)    [polarity $bank ${prefix}_hit$way [dict get $signals match$way] 0]
  }

  set low  [gate $bank ${prefix}_no_saturated_hit_low AOI22 AOI22x1_ASAP7_75t_L \
              [dict create A1 $hit_way(0) A2 $saturated(0) B1 $hit_way(1) B2 $saturated(1)]]
  set high [gate $bank ${prefix}_no_saturated_hit_high AOI22 AOI22x1_ASAP7_75t_L \
              [dict create A1 $hit_way(2) A2 $saturated(2) B1 $hit_way(3) B2 $saturated(3)]]
  # The halve signal drives eight gates, so it never takes a spare, and
  # neither does the last gate before each D pin.
  if {[dict get $signals gated]} {
    set halve [gate $bank ${prefix}_halve NAND2 NAND2x2_ASAP7_75t_L [dict create A $low B $high] 0]
  } else {
    # Matches found without the flush term are qualified by the hit.
    set no_hit [polarity $bank ${prefix}_next_hit [dict get $signals hit] 0]
    set halve  [gate $bank ${prefix}_halve AOI21 AOI21x2_ASAP7_75t_L [dict create A1 $low A2 $high B $no_hit] 0]
  }

  for {set way 0} {$way < $ways} {incr way} {
    set no_shift [gate $bank ${prefix}_no_shift$way NAND2 NAND2x1_ASAP7_75t_L [dict create A $halve B $missed($way)]]
    set keep     [gate $bank ${prefix}_keep$way OAI21 OAI21x1_ASAP7_75t_L \
                    [dict create A1 $missed($way) A2 $saturated($way) B $halve]]
    set shifted1 [gate $bank ${prefix}_shifted${way}_1 NOR2 NOR2x1_ASAP7_75t_L \
                    [dict create A $no_shift B $count($way,2)]]
    set shifted0 [gate $bank ${prefix}_shifted${way}_0 NOR2 NOR2x1_ASAP7_75t_L \
                    [dict create A $no_shift B $count($way,1)]]

    set old {}
    set registers {}
    foreach bit {0 1 2} {
      set inst [register_bit $bank decision_entries [expr {$way * $entry_bits + 20 + $bit}]]
      set iterm [$inst findITerm D]
      lappend old [$iterm getNet]
      lappend touched [[$iterm getNet] getName]
      $iterm disconnect
      lappend registers $iterm
    }
    lassign $old old0 old1 old2
    set next2 [gate $bank ${prefix}_next${way}_2 AND2 AND2x2_ASAP7_75t_L [dict create A $old2 B $no_shift] 0]
    set next1 [gate $bank ${prefix}_next${way}_1 AO21 AO21x2_ASAP7_75t_L [dict create A1 $keep A2 $old1 B $shifted1] 0]
    set next0 [gate $bank ${prefix}_next${way}_0 AO21 AO21x2_ASAP7_75t_L [dict create A1 $keep A2 $old0 B $shifted0] 0]
    foreach iterm $registers net [list $next0 $next1 $next2] {
      $iterm connect $net
    }
  }
}
global_connect
puts "revb: [llength $added] cells added, [llength $spares] spares used"

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the middle of the placed cells that it connects
# to, new cells counted once they have a place. The legalizer then moves
# only the new cells, every other cell locked.
set unplaced $added
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] in {NONE UNPLACED}} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "revb: [llength $waiting] new cells connect to no placed cell"
  }
  set unplaced $waiting
}

set new_cells {}
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose

# Spares are RVT. One that ends on a path below the setup margin at SS
# takes the LVT cell of the same footprint. Untouched nets keep revision
# A's extracted parasitics here and new nets have none, since placement
# estimates read the loop's paths 20 to 40 ps slower than extraction.
set swapped {}
foreach inst $spares {
  set pin [get_pins [$inst getName]/Y]
  if {[get_property $pin slack_max] < $setup_margin} {
    set lvt [$db findMaster [string map {_R _L} [[$inst getMaster] getName]]]
    $inst swapMaster $lvt
    lappend swapped [$inst getName]
  }
}
puts "revb: spares swapped to LVT: [llength $swapped] $swapped"

# Routing and extraction took up to 30 ps from the new paths into the count
# registers, and signoff reads the loop some 20 ps worse than the flow. So
# every RVT cell on a path into them below the floor takes the LVT cell of
# the same footprint, which needs no move and no new wires.
proc swap_to_lvt {pins floor} {
  global block db
  set swapped {}
  for {set round 1} {$round <= 4} {incr round} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -scenes SS -to $pins -slack_max $floor \
                    -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} {
          lappend cells [get_full_name $cell]
        }
      }
    }
    set count [llength $swapped]
    foreach name [lsort -unique $cells] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_R $master] || [regexp {^(SDF|DFF|ICG|TIE)} $master]} continue
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {$clocked} continue
      $inst swapMaster [$db findMaster [string map {_75t_R _75t_L} $master]]
      lappend swapped $name
    }
    if {[llength $swapped] == $count} break
  }
  return $swapped
}

set count_pins {}
foreach bank {0 1 2 3} {
  for {set way 0} {$way < $ways} {incr way} {
    foreach bit {0 1 2} {
      set inst [register_bit $bank decision_entries [expr {$way * $entry_bits + 20 + $bit}]]
      lappend count_pins [get_pins [$inst getName]/D]
    }
  }
}
set lvt_cells [swap_to_lvt $count_pins 40.0]
puts "revb: cells swapped to LVT on the count paths: [llength $lvt_cells] $lvt_cells"

# Routing leaves the netlist as it is, so it is written here. After detailed
# routing, write_verilog stopped this session with "invalid command name
# write__placement", while a new session wrote the routed database's netlist.
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/8_revb.v

# ============================================================================
# Nets to route
# ============================================================================

# The touched nets lose their wires and are routed in sessions of their own
# with every other net held as it is (flow/scripts/eco_held_route.sh, the
# same rounds as the timing ECO's); the finish session
# (flow/scripts/partition_revb_finish.tcl) fills, extracts and checks.
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "revb: [llength $rerouted] nets to route"

save_stage 8_0_edit
write_def $build_dir/8_0_edit.def
set changes [open $build_dir/8_0_edit_changes.tcl w]
puts $changes "# Changes of revision B's edit session (flow/scripts/partition_revb_eco.tcl)"
puts $changes [list set edit_time [expr {[clock seconds] - $start_time}]]
puts $changes [list set added_cells [lmap inst $added {list [$inst getName] [[$inst getMaster] getName]}]]
puts $changes [list set spare_cells [lmap inst $spares {list [$inst getName] [[$inst getMaster] getName]}]]
puts $changes [list set swapped $swapped]
puts $changes [list set lvt_cells $lvt_cells]
puts $changes [list set rerouted $rerouted]
close $changes

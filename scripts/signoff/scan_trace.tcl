# ============================================================================
# scan_trace.tcl
# Scan chain lengths and inversions from a netlist
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set top      $::env(SCAN_TOP)
set netlists $::env(SCAN_NETLISTS)
set output   $::env(SCAN_TABLE)

# The scan flop in every drive strength and threshold flavour: the ECO
# stages swap slow drivers, scan flops among them, to LVT or SLVT, and the
# top's second ECO round takes scan flops that drive slew misses to SDFHx2.
set scan_master {^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$}

# ============================================================================
# Netlist
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

set block [ord::get_db_block]

# ============================================================================
# Trace
# ============================================================================

# Scan inputs and output ports behind a net, through buffers and inverters,
# each with the number of inversions on the way
proc scan_loads {net} {
  set found {}
  set todo [list [list $net 0]]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item current inversions
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[regexp $::scan_master $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend todo [list $out $inversions] }
      } elseif {[regexp {^INV} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend todo [list $out [expr {$inversions + 1}]] }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
  }
  return $found
}

set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $scan_master $master]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
    incr plain
  }
}

set chains 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { set chains [expr {max($chains, $index + 1)}] }
}

set table [open $output w]
set broken_chains 0
for {set index 0} {$index < $chains} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length     0
  set inversions 0
  set broken     ""
  set ended      0
  while {!$ended && $broken eq ""} {
    if {$net eq "NULL"} {
      set broken "open net after $length flops"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set broken "net [$net getName] reaches [llength $loads] scan inputs or ports"
      break
    }
    lassign [lindex $loads 0] kind object hops
    incr inversions $hops
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} { set broken "ends on [$object getName]" }
      set ended 1
    } else {
      set name [$object getName]
      if {[dict get $flops $name]} {
        set broken "$name reached twice"
        break
      }
      dict set flops $name 1
      incr length
      incr inversions
      set net [[$object findITerm QN] getNet]
    }
  }
  if {$broken ne ""} {
    incr broken_chains
    puts $table "broken $index $broken"
  } else {
    puts $table "chain $index $length [expr {$inversions % 2}]"
  }
}

set missing 0
dict for {name seen} $flops { if {!$seen} { incr missing } }
puts $table "flops [dict size $flops] missing $missing plain $plain"
close $table
puts "scan_trace: $chains chains, $broken_chains broken, [dict size $flops] scan flops, $missing outside every chain, $plain flops without scan"

# ============================================================================
# hold_buffer_classes.tcl
# Hold buffers of a partition database by class
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries
read_db $build_dir/$::env(STAGE_NAME).odb
set block [ord::get_db_block]

# ============================================================================
# Chains
# ============================================================================

# A hold chain is a run of buffers named hold*. Each chain is classed by the
# pins at its far end: register-file inputs, scan inputs, output ports, or
# else by its start at an input port.
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc chain_class {inst} {
  global scan_master
  set input_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
  }
  set ends {}
  set visited {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend visited [$current getName]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] { lappend ends port }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[is_hold $load_inst]} {
          if {[$load_inst getName] ni $visited} { lappend frontier $load_inst }
          continue
        }
        set master [$load_inst getMaster]
        if {[$master isBlock]} {
          lappend ends macro
        } elseif {[string match $scan_master [$master getName]] && [[$load getMTerm] getName] eq "SI"} {
          lappend ends scan
        } else {
          lappend ends logic
        }
      }
    }
  }
  set from_port [expr {$input_net ne "NULL" && [llength [$input_net getBTerms]]}]
  if {"macro" in $ends} { return register_file }
  if {"scan" in $ends}  { return scan }
  if {"port" in $ends || $from_port} { return port }
  return other
}

# ============================================================================
# Count
# ============================================================================

# Each buffer takes the class of the pins that its chain ends on.
array set buffers {register_file 0 scan 0 port 0 other 0}
array set area    {register_file 0 scan 0 port 0 other 0}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set class [chain_class $inst]
  incr buffers($class)
  set master [$inst getMaster]
  set area($class) [expr {$area($class) + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}

puts [format "hold buffers in %s: %d" $::env(STAGE_NAME) $total]
foreach class {register_file scan port other} {
  puts [format "  %-14s %6d  %8.1f um2" $class $buffers($class) $area($class)]
}

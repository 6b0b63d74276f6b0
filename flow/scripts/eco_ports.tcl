# ============================================================================
# eco_ports.tcl
# Hold slack of a partition input, shared by the timing ECO's sessions
# ============================================================================

# The worst hold slack of the paths from a port at one corner, in ps
proc port_hold_slack {port corner} {
  set worst ""
  foreach path [find_timing_paths -from [get_ports $port] -path_delay min -scenes $corner -group_path_count 1] {
    set worst [get_property $path slack]
  }
  if {$worst eq ""} { error "eco: no hold path from $port at $corner" }
  return $worst
}

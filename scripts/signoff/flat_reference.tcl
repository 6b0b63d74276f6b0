# ============================================================================
# flat_reference.tcl
# Reference of the top's port budgets in the flat netlist
# ============================================================================

# The top's port budgets count from the mean clock arrival at the top's own
# registers (specification, section 10), and sign-off, which reads each
# partition as a block, measures that mean over the top's registers alone.
# The flat netlist also holds every partition's registers, which the
# constraints' own reference would count in: measured on the top's database
# 8_eco it stood 24.5 ps later at SS and 7.8 ps later at FF (probe run
# flat_reference_probe), which moved every port's setup and hold in the flat
# check by that much. flat_timing.tcl sources this file into its copy of the
# top's constraints after the sign-off command's SDC library, so that the
# copy's reference is the register of the top's own nearest their mean.

proc at_mean_arrival {clock} {
  # The sign-off library's measure propagates the clocks once the tree is
  # built, and gives every register's latency.
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    error "flat_reference: no register is clocked by a propagated $name"
  }
  set own {}
  dict for {pin corners} $pins {
    if {[string match u_partition_* [get_full_name $pin]]} continue
    if {[dict size $corners] != 1} {
      error "flat_reference: [get_full_name $pin] has [dict size $corners] corners, one expected"
    }
    dict set own $pin [lindex $corners 1]
  }
  if {![dict size $own]} {
    error "flat_reference: no register of the top's own is clocked by $name"
  }
  set values [dict values $own]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set nearest ""
  set distance ""
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [dict keys $own]] {
    set off [expr {abs([dict get $own $pin] - $mean)}]
    if {$distance eq "" || $off < $distance} {
      set nearest  $pin
      set distance $off
    }
  }
  puts [format "info  flat_reference: %s from %s, %d registers of the top, mean %.1f ps" \
          $name [get_full_name $nearest] [dict size $own] [expr {$mean * 1e12}]]
  return [list -clock $name -reference_pin $nearest]
}

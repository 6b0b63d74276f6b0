# ============================================================================
# clock_pin_slew.tcl
# Slew at the clock pins of registers, clock gates and macros
# ============================================================================

# Sign-off holds the slew at every register's clock pin to the kit's 60 ps
# at the typical corner. The timer's own slew check, with the SDC's
# set_max_transition -clock_path, names no pin behind a clock gate: on the
# routed partition it counted none while the eviction queue's entry
# registers, on leaf nets that the tree builder hangs below each entry's
# gate, stood at 132.6 ps at SS on the global router's wires. These procs
# read the slew of each such pin directly. The flow loads SS and FF, and
# a pin's slew at SS bounds its slew at the typical corner, since the wires
# are the same and the cells are faster.

namespace eval ::clock_pin_slew {}

# Clock pins of registers, clock gates and macros, by the timer's own
# register list and the clock gates' and macros' pins
proc ::clock_pin_slew::pins {} {
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend pins {*}[get_pins -quiet [string map {[ \\[ ] \\]} "[$inst getName]/CLK"]]
    } elseif {[[$inst getMaster] isBlock]} {
      foreach name $::macro_clock_names {
        lappend pins {*}[get_pins -quiet [string map {[ \\[ ] \\]} "[$inst getName]/$name"]]
      }
    }
  }
  set unique {}
  foreach pin $pins { dict set unique [get_full_name $pin] $pin }
  return [dict values $unique]
}

# The clock pins over the limit (ps), worst over the loaded corners and
# both edges, as a list of {pin slew}. A pin without a slew fails the
# stage: it would pass unseen.
proc ::clock_pin_slew::over {limit} {
  set over {}
  foreach pin [::clock_pin_slew::pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "clock pin slew: no slew at [get_full_name $pin] ($slew)"
    }
    if {$slew > $limit} { lappend over [list $pin $slew] }
  }
  return [lsort -real -decreasing -index 1 $over]
}

# One line on the clock pins against the limit
proc ::clock_pin_slew::line {label limit} {
  set pins [::clock_pin_slew::pins]
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set count [llength [::clock_pin_slew::over $limit]]
  return [format "%s: %d of %d clock pins over %.0f ps, worst %.1f ps at %s" \
            $label $count [llength $pins] $limit $worst $worst_pin]
}

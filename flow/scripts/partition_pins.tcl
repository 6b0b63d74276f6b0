# ============================================================================
# partition_pins.tcl
# Partition pins by edge
# ============================================================================

set die        [[ord::get_db_block] getDieArea]
set die_width  [micron [$die xMax]]
set die_height [micron [$die yMax]]
set half_x     [format %.3f [expr {$die_width / 2}]]

# The clock enters in the middle of the north edge, where the top's trunk
# branches reach every partition with equal delay. The location is the
# pin's centre, so the pin stands half its length below the edge, on an M5
# track.
set clock_x [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
set clock_pin_length 0.24
place_pin -pin_name $clock_pin -layer $pin_layer_north_south \
  -location [list $clock_x [expr {$die_height - $clock_pin_length / 2}]] \
  -pin_size [list 0.024 $clock_pin_length]

foreach {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  switch $side {
    west       { set region left:* }
    east       { set region right:* }
    north_east { set region top:$half_x-[format %.3f $die_width] }
    north_west { set region top:0-$half_x }
  }
  set_io_pin_constraint -pin_names $names -region $region
}

place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_north_south \
  -min_distance 2 -min_distance_in_tracks

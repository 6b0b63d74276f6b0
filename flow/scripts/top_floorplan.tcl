# ============================================================================
# top_floorplan.tcl
# Column of eight partitions, top strip and pins by edge
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries
read_verilog $build_dir/1_synth.v
link_design $design_name
read_sdc $flow_dir/constraints/$design_name.func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Netlist clean-up
# ============================================================================

remove_buffers
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# ============================================================================
# Outline
# ============================================================================

# Partition k is the instance whose name ends in k.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  regexp {(\d+)$} [$inst getName] -> index
  dict set partitions $index $inst
}
if {[dict size $partitions] != $partition_count} {
  error "expected $partition_count partitions, found [dict size $partitions]"
}

set master           [$db findMaster $partition_master]
set partition_width  [micron [$master getWidth]]
set partition_height [micron [$master getHeight]]

# Partition corners stand on the 48 nm pitch of M4 and M5, so that their
# pins meet the top's tracks. The channel is the widest that keeps it.
set pitch     0.048
set height_nm [expr {round($partition_height * 1000)}]
set step_nm   [expr {($height_nm + round($channel_width * 1000)) / 48 * 48}]
set step      [expr {$step_nm / 1000.0}]
set channel   [expr {($step_nm - $height_nm) / 1000.0}]
set left    [expr {ceil($side_margin / $pitch - 1e-6) * $pitch}]
set bottom  [expr {ceil($core_margin / $pitch - 1e-6) * $pitch}]
set column_top [expr {$bottom + ($partition_count - 1) * $step + $partition_height}]

set row_height [micron [[$db findMaster TAPCELL_ASAP7_75t_R] getHeight]]
set die_width  [expr {2 * $left + $partition_width}]
set rows       [expr {ceil(($column_top + $strip_height - 2 * $core_margin) / $row_height)}]
set die_height [expr {2 * $core_margin + $rows * $row_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_flow_environment

puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.3f um, strip %.3f um" \
        $die_width $die_height $partition_width $partition_height $channel [expr {$die_height - $column_top}]]

# ============================================================================
# Partitions
# ============================================================================

# Partition 0 stands at the north, the others below it in order.
dict for {index inst} $partitions {
  set y [expr {$bottom + ($partition_count - 1 - $index) * $step}]
  $inst setOrient R0
  $inst setLocation [dbu $left] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-14s at %.3f %.3f" [$inst getName] $left $y]
}

# ============================================================================
# Rows and taps
# ============================================================================

tapcell \
  -distance       $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $partition_halo \
  -halo_width_y   $partition_halo

# ============================================================================
# Pins
# ============================================================================

# Slice k of a bus belongs to partition k, beside which it leaves the die.
proc slice_pins {buses index} {
  set names {}
  foreach bus $buses {
    set bits [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      expr {[regexp "^$bus\\\[(\\d+)\\\]\$" [$bterm getName] -> bit] ? $bit : [continue]}
    }]]
    set width [expr {[llength $bits] / $::partition_count}]
    for {set bit [expr {$index * $width}]} {$bit < ($index + 1) * $width} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  return $names
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

dict for {index inst} $partitions {
  set box [$inst getBBox]
  set range [format %.3f-%.3f [micron [$box yMin]] [micron [$box yMax]]]
  set_io_pin_constraint -pin_names [slice_pins $west_buses $index] -region left:$range
  set_io_pin_constraint -pin_names [slice_pins $east_buses $index] -region right:$range
}

# The location is the pin's centre, so the pin stands half its length
# below the north edge, inside the outline.
set clock_x [expr {round($die_width / 2 / $pitch) * $pitch + 0.012}]
set clock_pin_length 0.24
place_pin -pin_name $clock_pin -layer $pin_layer_north_south \
  -location [list $clock_x [expr {$die_height - $clock_pin_length / 2}]] \
  -pin_size [list 0.024 $clock_pin_length]

set strip_range [format %.3f-%.3f $column_top $die_height]
set_io_pin_constraint -pin_names [port_names $l2_pins] -region right:$strip_range
set_io_pin_constraint -pin_names [port_names [lsearch -all -inline -not $north_pins $clock_pin]] -region top:*
# Partition 7 covers the south edge but for the side margins, where the
# scan pins stand, inputs west and outputs east.
set_io_pin_constraint -pin_names [port_names $south_inputs] -region bottom:0-[format %.3f $left]
set_io_pin_constraint -pin_names [port_names $south_outputs] \
  -region bottom:[format %.3f [expr {$die_width - $left}]]-[format %.3f $die_width]

place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_north_south \
  -min_distance 2 -min_distance_in_tracks

save_stage 2_floorplan

# ============================================================================
# load.tcl
# Libraries, corners and stage databases
# ============================================================================

set flow_dir  $::env(FLOW_DIR)
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7

source $flow_dir/$level/settings.tcl
set_thread_count $::env(THREADS)

# Timing groups on output pins, and XOR arcs that differ between the kit's
# slow and fast views
suppress_message STA 1212
suppress_message STA 1111

# ============================================================================
# Libraries
# ============================================================================

proc read_libraries {} {
  global platform vt_flavors extra_lefs

  define_corners SS FF
  foreach corner {SS FF} {
    foreach vt $vt_flavors {
      foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz
                     OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
        set name asap7sc7p5t_[string map [list % ${vt}VT_$corner] $group]
        read_liberty -corner $corner $platform/lib/NLDM/$name
      }
    }
    foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
  }
  foreach lef $extra_lefs {
    read_lef [file join [file dirname $::build_dir] $lef]
  }
}

# ============================================================================
# Parasitics and cell choice
# ============================================================================

proc set_flow_environment {} {
  global platform dont_use_cells min_routing_layer max_routing_layer min_clock_layer

  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                     -clock  $min_clock_layer-$max_routing_layer
}

# ============================================================================
# Stage databases
# ============================================================================

proc load_stage {name mode} {
  global build_dir flow_dir level

  read_libraries
  read_db $build_dir/$name.odb
  read_sdc $flow_dir/constraints/$level.$mode.sdc
  set_flow_environment
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc micron {value} {
  return [expr {$value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

# ============================================================================
# Reports
# ============================================================================

# The worst setup endpoints at SS, one path each, as slack, startpoint and
# endpoint lines
proc worst_paths {count} {
  set lines [list [format "%8s  %-60s %s" slack startpoint endpoint]]
  foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack] {
    lappend lines [format "%8.1f  %-60s %s" \
                     [get_property $path slack] \
                     [get_full_name [get_property $path startpoint]] \
                     [get_full_name [get_property $path endpoint]]]
  }
  return [join $lines \n]
}

# ============================================================================
# top_finish.tcl
# Fill, final database and GDS with the partitions merged
# ============================================================================

source $::env(FLOW_DIR)/scripts/top_load.tcl

set ::clock_tree_built 1
load_top_stage 5_route func
set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_final
write_def     $build_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v
write_clipped_abstract $build_dir/6_final.lef

# ============================================================================
# Extraction
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# ============================================================================
# GDS
# ============================================================================

# KLayout reads the DEF with the LEFs named in a copy of the platform's
# technology file, by absolute path, and replaces each cell by its GDS.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavors {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $extra_lefs {
  lappend lefs [file join $project_build $lef]
}
set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
regsub -all {<lef-files>.*?</lef-files>} $technology \
  [join [lmap lef $lefs {string cat <lef-files> $lef </lef-files>}] ""] technology
set output [open $build_dir/klayout.lyt w]
puts -nonewline $output $technology
close $output

set gds_files [lmap vt $vt_flavors {string cat $platform/gds/asap7sc7p5t_28_ ${vt} _220121a.gds}]
if {$partition_gds ne ""} {
  lappend gds_files [file join $project_build $partition_gds]
  set allow_empty {fake.*}
} else {
  set allow_empty "fake.*|$partition_master"
}

set ::env(GDS_ALLOW_EMPTY) $allow_empty
exec klayout -zz \
  -rd design_name=$design_name \
  -rd in_def=$build_dir/6_final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$build_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: [file tail $build_dir/6_final.gds] written with [llength $gds_files] GDS files"

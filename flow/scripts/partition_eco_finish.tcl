# ============================================================================
# partition_eco_finish.tcl
# Fill, extraction and closing checks of the partition's timing ECO
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/partition_stage.tcl

source $::env(FLOW_DIR)/scripts/eco_spliced.tcl
source $::env(FLOW_DIR)/scripts/flow_miss.tcl

read_spliced_stage $build_dir/7_0_spliced.def $build_dir/reports/7_eco_antennas.rpt
set block [ord::get_db_block]
source $build_dir/7_0_edit_ports.tcl

# ============================================================================
# Fill and final views of the layout
# ============================================================================

fill_and_save 7_eco
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/7_eco.v

# ============================================================================
# Extraction and timing after the edit
# ============================================================================

extract_and_time 7_eco
set_false_path -hold -from [get_ports core_rst_n]
report_stage_summary 7_eco
source $flow_dir/scripts/clock_pin_slew.tcl
puts "eco: [::clock_pin_slew::line {clock pins after the route} $clock_slew_limit]"

# The route of the edited nets moves their paths a little. The clock ECO
# that follows swaps cell flavors on the routed wires, mends setup misses at
# SS by LVT cells on the data path and hold misses at FF by regular cells in
# place of LVT ones, and holds both at zero; each swap is worth 2 to 5 ps. Here the
# edit must leave no setup miss at SS beyond 20 ps and no hold miss at FF
# beyond 5 ps, which those swaps can mend.
lassign [corner_slack SS max] setup_worst setup_total
lassign [corner_slack FF min] hold_worst hold_total
puts [format "eco: after the edit, SS setup WNS %.1f ps TNS %.1f ps, FF hold WNS %.1f ps TNS %.1f ps" \
        $setup_worst $setup_total $hold_worst $hold_total]
if {$setup_worst < -20.0 || $hold_worst < -5.0} {
  flow_miss [format "eco: setup WNS %.1f ps at SS or hold WNS %.1f ps at FF is missed by more than the clock ECO's swaps mend (20 ps and 5 ps)" \
               $setup_worst $hold_worst]
}

# The pins' hold gains against the top's needs
source $::env(FLOW_DIR)/scripts/eco_ports.tcl
unset_path_exceptions -hold -from [get_ports core_rst_n]
set short_gains {}
dict for {port needs} $port_hold_need {
  dict for {corner need} $needs {
    set gain [expr {[port_hold_slack $port $corner] - [dict get $port_hold_before $port $corner]}]
    puts [format "eco: %s hold gain at %s %.1f ps, need %.1f ps" $port $corner $gain $need]
    if {$gain < $need} { lappend short_gains "$port $corner" }
  }
}
set_false_path -hold -from [get_ports core_rst_n]
if {[llength $short_gains]} {
  flow_miss "eco: hold gain short of the top's need at [join $short_gains {, }]"
}

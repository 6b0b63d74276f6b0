# ============================================================================
# settings.tcl
# Implementation settings of the partition
# ============================================================================

set design_name sfb_partition

# ============================================================================
# Libraries
# ============================================================================

set vt_flavors     {R L}
set extra_lefs     {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ============================================================================
# Floorplan
# ============================================================================

# Cell and macro area over the outline, with every flop counted as a scan flop
set utilization    0.52
set aspect_ratio   2.0
set core_margin    0.54

# Two banks stacked need two line macros and two 1.1 um margins. The banks
# stand in one row along the south edge all the same, because the eviction
# queue's 64 entries and their clock trees overflowed the channel between
# stacked banks, which global routing could not clear.
set stacked_height 69.4
set banks_stacked  0
set front_fraction 0.40
set macro_halo     1.08
set tap_distance   25

set pin_sides {
  west       {req_*}
  east       {cpl_*}
  north_east {evict_*}
  north_west {core_rst_n flush_* cfg_* scan_*}
}
set clock_pin      core_clk

# ============================================================================
# Routing
# ============================================================================

set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer   M4
set pin_layer_west_east   M4
set pin_layer_north_south M5

# ============================================================================
# Scan
# ============================================================================

set scan_master    SDFHx1_ASAP7_75t_R
set scan_chains    4
set scan_enable    scan_en
set scan_inputs    scan_in
set scan_outputs   scan_out
set scan_buffer    BUFx2_ASAP7_75t_R

# ============================================================================
# Power grid
# ============================================================================

set rail_width     0.018
set strap_m5       {-width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300}
set strap_m6       {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set supply_pins    M6

# A register file draws about 10 mA, which the core straps (one pair over a
# 6.08 um tag macro) fed through too few M4-M5 vias. The macro grid adds a
# pair every 1.2 um over each macro, joined to the M6 straps.
set macro_strap_m5 {-width 0.216 -spacing 0.384 -pitch 1.2 -offset 0.6}

# ============================================================================
# Placement
# ============================================================================

# Spread that leaves the queue's entry clocks room above the banks
set place_density  0.56
set spare_cells    {NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 INVx1_ASAP7_75t_R 4
                    AO22x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 2}

# ============================================================================
# Clock tree
# ============================================================================

# Clock wires are estimated on M5, where the tree runs. The slew bound is
# the kit's clock-pin limit, met at SS so that it holds at every corner.
set clock_wire_layer     M5
set clock_slew_limit     60
set macro_clock_names    {rclk wclk}
set cts_buffers          {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer      BUFx16f_ASAP7_75t_R
set cts_cluster_size     20
set cts_cluster_diameter 40
set macro_clock_buffer   BUFx12f_ASAP7_75t_R

# ============================================================================
# Timing repair
# ============================================================================

# Hold has 10 ps over the limit, since timing inside the top reads a few ps
# worse than the partition alone.
set setup_margin         10
set hold_margin          10
set hold_buffer_percent  30

# The platform's *xp* pattern bars the kit's delay cells. Hold repair may
# use the two smallest (11 and 18 ps at FF), which give a BUFx2's delay in
# 80% of its area. HB4xp67 took 105 ps of SS setup from input ports with a
# 600 ps budget, where the trim cannot take off part of one cell.
set hold_cells           {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

# Detailed routing took up to 28 ps from the SS setup of paths that global
# routing left at the margin, so hold buffers come off those below 30 ps.
# Global routing read the FF hold of such a chain 20 ps below the extracted
# figure, hence the low hold floor.
set trim_setup_floor     30
set trim_hold_floor      5

# ============================================================================
# Routing stages
# ============================================================================

# M2 holds the pin access beside the M1 rails and keeps more room free.
set routing_adjustments {M2 0.50 M3 0.30 M4 0.25 M5 0.25 M6 0.25}
set groute_iterations   100
set droute_iterations   64

# ============================================================================
# Finish
# ============================================================================

set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set extraction_rules   rcx_patterns.rules

# ============================================================================
# settings.tcl
# Implementation settings of the top level
# ============================================================================

set design_name sfb_top

# ============================================================================
# Libraries
# ============================================================================

set vt_flavors     {R L}
set extra_lefs     {sfb_partition/3_place.lef}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ============================================================================
# Floorplan
# ============================================================================

set partition_master sfb_partition
set partition_count  8
set core_margin      0.54

# Widest channel between partitions. The partitions stand on the M4 and M5
# track pitch, so a channel comes out up to one pitch narrower.
set channel_width    10.0
set side_margin      8.0
set strip_height     35.0
set partition_halo   0.54
set tap_distance     25

set clock_pin        core_clk
set pin_layer_west_east   M4
set pin_layer_north_south M5
set north_pins       {apb_* core_clk core_rst_n}
set south_inputs     {scan_en scan_in*}
set south_outputs    {scan_out*}
set l2_pins          {l2_*}

# Ports of partition k are slice k of these buses, west and east.
set west_buses       {req_valid req_ready req_tag req_map req_lane_mask req_u req_v
                      req_lod req_aniso req_axis_u req_axis_v}
set east_buses       {cpl_valid cpl_tag}

# ============================================================================
# Routing
# ============================================================================

set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer   M4

# ============================================================================
# Power grid
# ============================================================================

set rail_width     0.018
set strap_m5       {-width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300}
set strap_m6       {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set strap_m7       {-width 0.544 -spacing 0.416 -pitch 10.8 -offset 2.0}
set supply_pins    M7

# pdngen's default vias between M6 and M7 break the V6 spacing rule.
set m6_m7_cut_pitch {0.34 0.08}

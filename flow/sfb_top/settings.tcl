# ============================================================================
# settings.tcl
# Implementation settings of the top level
# ============================================================================

set design_name sfb_top

# ============================================================================
# Libraries
# ============================================================================

# The flow maps to RVT and LVT. SLVT is read as well, for the second ECO
# round's swaps in place (flow/scripts/top_eco_swap.tcl), which choose it
# themselves; the resizer never does.
set vt_flavors     {R L SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# The partition enters as its placement abstract, timed by views written
# from its placed database, until its routed views exist. Paths count from
# the build folder.
if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) eq "final"} {
  set extra_lefs      {sfb_partition/views/sfb_partition.route.lef}
  set partition_libs  {SS sfb_partition/views/sfb_partition_SS.lib
                       FF sfb_partition/views/sfb_partition_FF.lib}
  set partition_gds   sfb_partition/8_supply.gds
  set partition_latency sfb_top/final_views/sfb_partition_latency_SS.txt
} else {
  set extra_lefs      {sfb_partition/3_place.lef}
  set partition_libs  {SS sfb_top/early_views/sfb_partition_SS.lib
                       FF sfb_top/early_views/sfb_partition_FF.lib}
  set partition_gds   {}
  set partition_latency sfb_top/early_views/sfb_partition_latency_SS.txt
}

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
# The strip holds the receive buffers (3,688 registers), the combining
# buffer, the descriptor copy and the L2 port. At 35 um these spread over
# the strip's whole width, and after the tree setup missed by 141.3 ps with
# 975 endpoints, mostly in the L2 port's address stage and the combining
# buffer; at 50 um the same netlist missed by 107.8 ps with 49 endpoints
# (runs/sfb_top_column_reset.rst).
set strip_height     50.0
# The halo keeps rows and the core grid's M5 and M6 straps 1.08 um off the
# partitions. At 0.54 um a strap that ended above an M5 pin on a
# partition's north edge left the router no access to it (DRT-0073).
set partition_halo   1.08
# The core grid keeps only half of that from the partitions' north and
# south edges. With the full halo the M5 straps ended at the halo, just on
# the lower supply rail of each channel's first row, which so got no via and
# was fed only from the die's edges: 2.49% VDD and 2.96% VSS of drop at the
# relays in the middle of their channels (run sfb_top_relays).
set pdn_halo_y       0.54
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
set congestion_iterations 8
set route_repair     1
set route_iterations 12

# ============================================================================
# Power grid
# ============================================================================

set rail_width     0.018
set strap_m5       {-width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300}
set strap_m6       {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# M7 straps by net and position, counted in steps of one strap and space
# from the partitions' centre line. The repeated triplet stands every
# m7_pitch across the die, the centre group once.
# pdngen builds each M6-to-M7 crossing under a 0.544 um strap from the
# kit's VIARULE M7_M6 as a 3 by 7 array of 32 nm cuts 16 nm inside the
# strap's edges, and the deck wants every V6 as wide as its M7 across the
# strap (V6.M7.AUX.2, about 44,000 cuts in run sfb_top_relays). Stock
# grids break that rule too, and sign-off counts it among their classes.
# At 0.288 um the rule M7_M6widePWR1p152 gives four cuts flush with the
# strap, but the strap's resistance doubles, where the partitions' supply
# nodes read 0.6 to 1.1% of drop at 0.544 um in that run against a 1.5%
# limit. The straps stay at 0.544 um.
set m7_width       0.544
set m7_spacing     0.16
set m7_pitch       10.8
set m7_repeat      {VSS -1 VDD 0 VSS 1}
set m7_centre      {VSS -3 VDD -2 VDD 2 VSS 3}

# The chip's M8 straps, one each net every m8_pitch, VDD at m8_offset from
# the die's south edge and VSS half a pitch above
set m8_width       1.6
set m8_pitch       10.8
set m8_offset      2.7

# pdngen's default vias between M6 and M7 break the V6 spacing rule. At
# 0.08 um each way a crossing of a strap and a partition pin takes 15 cuts.
set m6_m7_cut_pitch {0.08 0.08}

# ============================================================================
# Scan
# ============================================================================

# Chains 0 to 31 are the partitions' and pass through the top unbuffered
# but for their port buffers. The top's own chains take the last two bits,
# one for each clock.
set scan_master    SDFHx1_ASAP7_75t_R
set scan_enable    scan_en
set scan_inputs    scan_in
set scan_outputs   scan_out
set scan_buffer    BUFx2_ASAP7_75t_R
set scan_chains    {core_clk 32 apb_clk 33}

# ============================================================================
# Placement
# ============================================================================

set place_density    0.62
# LVT, since an RVT BUFx4 took 123 ps a channel and left relay 7's hop
# 180 ps short after repair in the relay trial; the footprint is the same.
set bus_repeater     BUFx4_ASAP7_75t_L
# Each relay takes the first rows of its partition's channel, and the hop
# repeaters stand above them.
set relay_rows       2
# A hop lane stands every other M7 track, 0.4 um clear of the
# M7 straps so that the router's cell column beside a strap stays free, and
# 1 um clear of the columns of the other partition pins. The clock trunk
# and spines run 4 um either side of the clock pin.
set lane_pitch           0.128
set lane_strap_clearance 0.4
set lane_pin_clearance   1.0
set lane_clock_clearance 6.0
# The eviction buses have a repeater in every channel of their own. Other
# nets that cross the column get one about every other channel.
set max_wire_length  200
set legal_displacement {60 60}
# Every detailed placement runs with -disallow_one_site_gaps: a one-site
# filler (FILLERxp5) beside a partition's halo, in a flipped row, ends its
# gate 0.5 nm short of its neighbours' and the deck reports the gap between
# theirs (GATE.S.1, 14 fillers in run sfb_top_relays).

# ============================================================================
# Clock tree
# ============================================================================

# The partitions' clock pins hang on an own trunk, which CTS leaves alone.
# Each stage of the trunk is one buffer in a channel, with trunk_buffer in
# the trunk and the spines and leaf_buffer beside each partition pin.
set trunk_buffer     BUFx12f_ASAP7_75t_R
set leaf_buffer      BUFx6f_ASAP7_75t_R
set delay_buffer     BUFx2_ASAP7_75t_R
set cts_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_wire_layer   M5

# The mean clock arrival at the partition's registers behind its clock pin
# at SS, in ps, is read from partition_latency, which the view sessions
# write.

set balance_tolerance 12.0
set hold_margin      10
set setup_margin     0

# The partitions' request inputs ask up to 148 ps of hold at FF in their
# final views, so the tree stage's hold repair needs about 10,000 buffers.
# The resizer's default cap of 20% of the instances stopped a rebuild from
# a clean checkout there (RSZ-0060 at 9,888 buffers).
set hold_buffer_percent 40

# The ECO stage on the routed top routes each net that it changes again,
# and in the strip, where the receive buffers' landing registers crowd M2
# to M6, the global router sent such nets round the congestion: in run
# sfb_top_eco_1 the nets of 294 slew buffers, 826 hold buffers and a clock
# pad of partition 0 came back up to 200 um long, with slews up to 4.6 ns,
# partition 0's clock 241 ps late and -1466 ps of setup at SS. The ECO
# therefore edits only what its misses need: a branch more than 20 ps off
# its target, hold to 4 ps, and no slew repair.
#
# The second round (ECO_ROUND 2, on the first one's database and
# extraction) swaps cells to SLVT in place, which keeps their wires
# (flow/scripts/top_eco_swap.tcl): the drivers of slew misses, and the cells
# of setup misses to a margin of eco_swap_setup_margin, except cells whose
# pins have less hold slack than eco_swap_hold_guard. A wire that no
# driver can serve gets a buffer at its middle (the resizer's repair_design
# stops on the routed database with RSZ-0074). Its hold margin is wider,
# since the first round's changed nets lost its 4 ps when they were routed
# again (+1.0 ps before routing, -6.2 ps at FF in sign-off).
# The third round (ECO_ROUND 3, on the second one's database and
# extraction) takes the same steps for the 24 slew misses that the second
# one's routing left (runs/sfb_top_eco.rst), repairs hold to 4 ps, and
# routes the nets of the source stage's router markers again from the
# start. Its second trial leaves the clock balance out, moves the buffers
# that stand far from the partition pin that they drive beside it, and
# keeps the router's M6 eco_route_halo um from the partitions' west and
# east edges while it routes (flow/scripts/top_eco.tcl).
# Dictionaries are by round.
# The fourth round (ECO_ROUND 4, on the third one's swap stage) repairs
# hold against the partition's views with the derates and the clock pin's
# transition folded in (flow/scripts/partition_views.tcl): on the third
# round's database they left 1,424 request inputs of the partitions short
# of hold at FF (worst -16.8 ps) and 160 at SS (-39.5 ps), and nothing
# else. It keeps the third round's buffer moves and M6 strips.
set eco_clock_balance      {1 1 2 1 3 0 4 0}
set eco_pin_buffers_beside {1 0 2 0 3 1 4 1}
set eco_route_halo         {1 0 2 0 3 0.2 4 0.2}
set eco_balance_tolerance 20.0
set eco_hold_margin       {1 4 2 6 3 4 4 4}
set eco_reroute_markers   {1 0 2 0 3 1 4 0}
set eco_repair_slew       0
set eco_swap_flavor       SL
set eco_swap_setup_margin 5.0
set eco_swap_hold_guard   10.0

# ============================================================================
# Finishing
# ============================================================================

# Fill of every flavor, since a gap beside an LVT cell takes LVT fill (and
# one beside an SLVT cell SLVT fill)
set fill_cells {}
foreach vt $vt_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

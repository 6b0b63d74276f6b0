# ------------------------------------------------------------------------------
# sfb_partition.limits.toml
# Specification limits of one texture-processor partition
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.5

# Corners

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Layers and power

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 2.5, fakeregfile_32x46 = 1.0 }

# Throughput and latency

[[goal]]
figure = "bench_quads_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 10

# Outline of the RTL with the 64-entry eviction queue: 197.10 x 98.55 um from 52% utilization,
# within 1%

[[goal]]
figure = "die_area_um2"
min    = 19230
max    = 19618

[[goal]]
figure = "die_aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 1.98
max    = 2.02

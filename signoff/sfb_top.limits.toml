# ------------------------------------------------------------------------------
# sfb_top.limits.toml
# Specification limits of the sampler-feedback writer top
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 26000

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
name           = ["apb_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Ports in functional mode

[[timing.port]]
name      = ["req_*"]
modes     = ["func"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name      = ["cpl_*"]
modes     = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["l2_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["apb_p*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# Ports in scan shift

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# Layers

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Throughput and latency

[[goal]]
figure = "bench_quads_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 10

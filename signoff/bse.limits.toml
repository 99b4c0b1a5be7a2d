# Moffat-BSE sign-off limits, from the specification
kind = "block"
kit  = "asap7"

# planned size, about 52,000 placed cells
cells = 52000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_256x32 = 2.0

# clocks, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.01, 0.03]

# clocks, scan shift mode
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.01, 0.03]

# setup and quad streams, abutting rasterizer
[[timing.port]]
name      = ["setup_*", "quad_*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# pixel links, shader core across a channel
[[timing.port]]
name      = ["pix_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
load_ff   = 10.0

# register port on cfg_clk
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

# every timed port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained quad rate and fixed latency from the testbench workload
[[goal]]
figure = "bench_quads_per_cycle"
min    = 0.45

[[goal]]
figure = "bench_latency_cycles"
max    = 28

# outline frozen at RTL freeze: die 241.92 x 120.96 um (54% utilization, 2:1)
[[goal]]
figure = "die_area_um2"
min    = 29262.0
max    = 29263.5

# Zoom-transition temporal blender, hardened block: the specification's limits
kind = "block"
kit = "asap7"

# planned about 48,000 cells placed; the ceiling is twice that
cells = 96000

[limits]
# 3% per rail, shared with the pair's M7 layer (1%)
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# the requirements' figures at 1.1 GHz, scaled by 909/800 for the 1.25 GHz grade
[power.macro_mw]
fakeram7_64x256 = 2.85
fakeram7_64x28 = 0.46

# clocks
# the 1.25 GHz speed grade; the 1.1 GHz part (909 ps) takes the same views
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan capture at the shift clock, where the macros' test bypass is on
[[timing.clock]]
name = ["clk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
optional = true

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture"]
uncertainty_ns = [0.008, 0.027]

# APB toward the parent's bridge
[[timing.port]]
name = ["psel", "s_p*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# APB toward the abutted instance
[[timing.port]]
name = ["n_p*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# frame timing and test feedthroughs
[[timing.port]]
name = ["s_*", "n_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["s_*", "n_*"]
modes = ["shift", "capture"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

# west inputs and east outputs
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# one luma pixel per clock: a 64x32 tile in 2,048 cycles
[[goal]]
figure = "bench_tile_cycles"
max = 2048

# fixed latency of at most 24 cycles with the reference resident
[[goal]]
figure = "bench_latency_cycles"
max = 24

# outline at the 53% starting utilization, 2:1, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 36160

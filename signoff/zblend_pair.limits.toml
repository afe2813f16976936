# Two abutted blender instances, north over south: the specification's limits
kind = "block"
kit = "asap7"

# its own cells: about 750 port buffers and ties around the two blocks; the ceiling is twice that
cells = 1500

[limits]
# 3% per rail, shared with the block (2%)
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M7"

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

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.027]

# APB toward the parent's bridge
[[timing.port]]
name = ["*psel", "s_p*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# APB toward a further abutted instance
[[timing.port]]
name = ["n_p*"]
modes = ["func", "shift"]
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
modes = ["shift"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

# west inputs and east outputs of both instances
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# one luma pixel per clock in each instance
[[goal]]
figure = "bench_tile_cycles"
max = 2048

[[goal]]
figure = "bench_latency_cycles"
max = 24

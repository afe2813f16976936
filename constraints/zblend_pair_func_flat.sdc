# zblend_pair, func mode: additions for flat timing of both blocks' netlists
# Read by scripts/flat_timing.tcl after constraints/zblend_pair_func.sdc.
# Sign-off of the pair reads the blocks' Liberty models, which hold no path
# between the clocks, so these lines are not part of the pair's own modes.

# Clock domain crossings
# clk and pclk are asynchronous. The load handshake and the status pulses
# pass through synchronizers, and the programmed set is held stable while the
# core copies it. Each crossing is bounded to one clk period, 800 ps (909 ps
# at 1.1 GHz), so that the bits of a word arrive together, and carries no
# hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

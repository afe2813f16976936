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

# Resets through the synchronizers' clear arcs
# Each block's own func mode traces the clear arcs, so that the assertion of
# a reset is timed to what it reaches within the cycle, and bounds rst_n's
# assertion to two periods, output delays included: 1600 ps (1818 ps at
# 1.1 GHz). The release keeps the pair's bound of one period to the
# synchronizers' reset pins.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay 1600 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]

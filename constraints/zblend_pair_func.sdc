# zblend_pair functional mode
# The 1.25 GHz speed grade: clk at 800 ps. Every figure below that derives
# from the clk period says so, with its value at 909 ps for a 1.1 GHz parent.

# Clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
# The tester holds s_scan_en and s_test_mode at 0 in this mode, which closes
# the scan muxes, leaves every clock gate to its enable and keeps the reset
# synchronizers in use.
set_case_analysis 0 [get_ports s_scan_en]
set_case_analysis 0 [get_ports s_test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set pclk_mean [at_mean_arrival pclk]

# clk: west streams, window requests and east pixel outputs of both instances
foreach side {lo hi} {
    set west_inputs [get_ports [lmap name {pix_in_tvalid pix_in_tdata[*] pix_in_tuser pix_in_tlast
                                           ref_tvalid ref_tdata[*] ref_tuser ref_tlast
                                           mv_tvalid mv_tdata[*] mv_tuser mv_tlast win_ready} {string cat ${side}_ $name}]]
    set edge_outputs [get_ports [lmap name {pix_in_tready ref_tready mv_tready win_valid win_x[*] win_y[*] win_sof
                                            pix_out_valid pix_out_data[*] pix_out_user pix_out_last} {string cat ${side}_ $name}]]
    set_input_delay {*}$clk_mean -max 360 $west_inputs
    set_input_delay {*}$clk_mean -min 0 $west_inputs
    set_output_delay {*}$clk_mean -max 360 $edge_outputs
    set_output_delay {*}$clk_mean -min 0 $edge_outputs
}

# clk: frame sync and scan across the seam
# The stack keeps the budgets of one instance at its own south and north
# edges: 320 ps in and 800 - 320 - 27 = 453 ps of output delay (562 ps at 909).
set south_inputs [get_ports {s_fsync s_scan_in[0] s_scan_in[1] s_scan_in[2] s_scan_in[3] s_scan_in[4] s_scan_in[5]}]
set north_outputs [get_ports {n_fsync n_scan_out[0] n_scan_out[1] n_scan_out[2] n_scan_out[3] n_scan_out[4] n_scan_out[5]}]
set_input_delay {*}$clk_mean -max 320 $south_inputs
set_input_delay {*}$clk_mean -min 0 $south_inputs
set_output_delay {*}$clk_mean -max 453 $north_outputs
set_output_delay {*}$clk_mean -min 0 $north_outputs

# Static test pins and their feedthroughs
set_input_delay {*}$clk_mean -max 320 [get_ports {s_scan_en s_test_mode}]
set_input_delay {*}$clk_mean -min 0 [get_ports {s_scan_en s_test_mode}]
set_output_delay {*}$clk_mean -max 320 [get_ports {n_scan_en n_test_mode}]
set_output_delay {*}$clk_mean -min 0 [get_ports {n_scan_en n_test_mode}]

# pclk: APB from and to the bridge
# The bridge gives 5 ns each way. The request reaches the upper instance
# through the lower one's 1 ns feedthrough, and its response returns through
# the lower one's 1 ns chain, so the seam takes the block budgets.
set_input_delay {*}$pclk_mean -max 5000 [get_ports {lo_psel hi_psel}]
set_input_delay {*}$pclk_mean -min 0 [get_ports {lo_psel hi_psel}]
set apb_request_in [get_ports {s_paddr[*] s_pprot[*] s_penable s_pwrite s_pwdata[*] s_pstrb[*]}]
set apb_response_out [get_ports {s_prdata[*] s_pready s_pslverr}]
set_input_delay {*}$pclk_mean -max 5000 $apb_request_in
set_input_delay {*}$pclk_mean -min 0 $apb_request_in
set_output_delay {*}$pclk_mean -max 5000 $apb_response_out
set_output_delay {*}$pclk_mean -min 0 $apb_response_out

# pclk: APB request toward a further instance above the stack
set apb_request_out [get_ports {n_paddr[*] n_pprot[*] n_penable n_pwrite n_pwdata[*] n_pstrb[*]}]
set_output_delay {*}$pclk_mean -max 3000 $apb_request_out
set_output_delay {*}$pclk_mean -min 0 $apb_request_out

# pclk: scan chains of the APB side across the seam
# Chains 6 and 7 hold the pclk flops. The same rule on the 10 ns clock gives
# 10000 - 320 - 27 = 9653 ps of output delay.
set_input_delay {*}$pclk_mean -max 320 [get_ports {s_scan_in[6] s_scan_in[7]}]
set_input_delay {*}$pclk_mean -min 0 [get_ports {s_scan_in[6] s_scan_in[7]}]
set_output_delay {*}$pclk_mean -max 9653 [get_ports {n_scan_out[6] n_scan_out[7]}]
set_output_delay {*}$pclk_mean -min 0 [get_ports {n_scan_out[6] n_scan_out[7]}]

# Resets
# Both resets are asserted asynchronously and released through synchronizers.
# Each is bounded from its pin to one period of the clock it resets, with no
# hold check. The bound counts from the pin, so the input delays are 0.
# rst_n's bound is one clk period: 800 ps (909 ps at 1.1 GHz).
set_input_delay {*}$clk_mean 0 [get_ports rst_n]
set_input_delay {*}$pclk_mean 0 [get_ports presetn]
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Bound rst_n's assertion to the outputs to two periods
# Each block's view carries the falls of pix_in_tready, mv_tready, ref_tready,
# win_valid and pix_out_valid from rst_n, and of s_pready from presetn, since
# the synchronized resets gate them. A reset is held low for at least two
# cycles, so these falls are bounded to two periods, output delays included:
# 1600 ps (1818 ps at 1.1 GHz). presetn's bound above covers s_pready. The
# release is timed inside each block, and the pair has no registers of its own.
set reset_gated [get_ports {lo_pix_in_tready lo_mv_tready lo_ref_tready lo_win_valid lo_pix_out_valid
                            hi_pix_in_tready hi_mv_tready hi_ref_tready hi_win_valid hi_pix_out_valid}]
set_max_delay 1600 -ignore_clock_latency -from [get_ports rst_n] -to $reset_gated

# Clock domain crossings
# The pair has no register of its own, so no path crosses between clk and
# pclk at this level: the crossings lie inside the blocks, whose models time
# them. Flat timing of both netlists adds the blocks' crossing bounds from
# constraints/zblend_pair_func_flat.sdc.

# zblend functional mode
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

# clk: allowance for the pair
# The pair's flat timing reads each clk port path longer than the budgets
# below, by its own SLVT port buffer and wire ahead of this pin (about 25 ps)
# and by the offset of its tree between the two instances (about 8 ps): 30 ps
# on the worst input path of the first 800 ps layout. The clk data ports are
# therefore budgeted 40 ps tighter in this mode, so that the block's own
# closure also closes the pair. Synthesis sets the allowance to 0 first.
if {![info exists pair_allowance]} {
    set pair_allowance 40
}

# clk: west streams and window request
set west_inputs [get_ports {pix_in_tvalid pix_in_tdata[*] pix_in_tuser pix_in_tlast
                            ref_tvalid ref_tdata[*] ref_tuser ref_tlast
                            mv_tvalid mv_tdata[*] mv_tuser mv_tlast win_ready}]
set west_outputs [get_ports {pix_in_tready ref_tready mv_tready
                             win_valid win_x[*] win_y[*] win_sof}]
set_input_delay {*}$clk_mean -max [expr {360 + $pair_allowance}] $west_inputs
set_input_delay {*}$clk_mean -min 0 $west_inputs
set_output_delay {*}$clk_mean -max [expr {360 + $pair_allowance}] $west_outputs
set_output_delay {*}$clk_mean -min 0 $west_outputs

# clk: east pixel output
set east_outputs [get_ports {pix_out_valid pix_out_data[*] pix_out_user pix_out_last}]
set_output_delay {*}$clk_mean -max [expr {360 + $pair_allowance}] $east_outputs
set_output_delay {*}$clk_mean -min 0 $east_outputs

# clk: frame sync and scan across the seam
# The instance above assumes 320 ps from its south pins, so the north outputs
# leave registers within 320 ps (800 - 320 - 27 = 453 ps of output delay; 562
# ps at 909), and the south inputs keep the same 453 ps to their first register.
set south_inputs [get_ports {s_fsync s_scan_in[0] s_scan_in[1] s_scan_in[2] s_scan_in[3] s_scan_in[4] s_scan_in[5]}]
set north_outputs [get_ports {n_fsync n_scan_out[0] n_scan_out[1] n_scan_out[2] n_scan_out[3] n_scan_out[4] n_scan_out[5]}]
set_input_delay {*}$clk_mean -max [expr {320 + $pair_allowance}] $south_inputs
set_input_delay {*}$clk_mean -min 0 $south_inputs
set_output_delay {*}$clk_mean -max [expr {453 + $pair_allowance}] $north_outputs
set_output_delay {*}$clk_mean -min 0 $north_outputs

# Static test pins and their feedthroughs
set_input_delay {*}$clk_mean -max 320 [get_ports {s_scan_en s_test_mode}]
set_input_delay {*}$clk_mean -min 0 [get_ports {s_scan_en s_test_mode}]
set_output_delay {*}$clk_mean -max 320 [get_ports {n_scan_en n_test_mode}]
set_output_delay {*}$clk_mean -min 0 [get_ports {n_scan_en n_test_mode}]

# pclk: APB select and request from the bridge
# The request reaches this instance at 5 ns and the one above at 6 ns. The
# 6 ns input delay leaves 4 ns to the own registers, and with the 3 ns output
# delay on n_p* it bounds the feedthrough to 1 ns.
set_input_delay {*}$pclk_mean -max 5000 [get_ports psel]
set_input_delay {*}$pclk_mean -min 0 [get_ports psel]
set apb_request_in [get_ports {s_paddr[*] s_pprot[*] s_penable s_pwrite s_pwdata[*] s_pstrb[*]}]
set apb_request_out [get_ports {n_paddr[*] n_pprot[*] n_penable n_pwrite n_pwdata[*] n_pstrb[*]}]
set_input_delay {*}$pclk_mean -max 6000 $apb_request_in
set_input_delay {*}$pclk_mean -min 0 $apb_request_in
set_output_delay {*}$pclk_mean -max 3000 $apb_request_out
set_output_delay {*}$pclk_mean -min 0 $apb_request_out

# pclk: APB response chain
# The own response leaves registers within 4 ns (6 ns of output delay). The
# response of the instance above is given the 3 ns that the period leaves
# after that output delay and a 1 ns feedthrough, so the bridge sees it by 5 ns.
set apb_response_out [get_ports {s_prdata[*] s_pready s_pslverr}]
set apb_response_in [get_ports {n_prdata[*] n_pready n_pslverr}]
set_output_delay {*}$pclk_mean -max 6000 $apb_response_out
set_output_delay {*}$pclk_mean -min 0 $apb_response_out
set_input_delay {*}$pclk_mean -max 3000 $apb_response_in
set_input_delay {*}$pclk_mean -min 0 $apb_response_in

# pclk: scan chains of the APB side across the seam
# Chains 6 and 7 hold the pclk flops. The same rule on the 10 ns clock gives
# 10000 - 320 - 27 = 9653 ps of output delay.
set_input_delay {*}$pclk_mean -max 320 [get_ports {s_scan_in[6] s_scan_in[7]}]
set_input_delay {*}$pclk_mean -min 0 [get_ports {s_scan_in[6] s_scan_in[7]}]
set_output_delay {*}$pclk_mean -max 9653 [get_ports {n_scan_out[6] n_scan_out[7]}]
set_output_delay {*}$pclk_mean -min 0 [get_ports {n_scan_out[6] n_scan_out[7]}]

# Resets
# Both resets are asserted asynchronously and released through synchronizers.
# The release is bounded from each pin to the synchronizers' reset pins, one
# period of the clock it resets, with no hold check. The bound counts from the
# pin, so the input delays are 0.
# The input delay is taken at the registers' mean clock arrival, which a parent
# moves later by its own insertion delay ahead of clk (121.4 ps at SS in the
# pair, run p: 353.8 against 232.4 ps). So rst_n's bound here is the period
# less 130 ps, which leaves that room for the parent and 8.6 ps over the pair's:
# 800 - 130 = 670 ps (909 - 130 = 779 ps at 1.1 GHz).
set_input_delay {*}$clk_mean 0 [get_ports rst_n]
set_input_delay {*}$pclk_mean 0 [get_ports presetn]
set_max_delay 670 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Trace the synchronizers' clear arcs
# The assertion of a reset clears its synchronizer at once, and the cleared
# output reaches the core's data pins, the clock gates' enables and six
# outputs within the same cycle. The timer leaves clear arcs out by default,
# which would leave these paths untimed.
set ::sta_preset_clear_arcs_enabled 1

# Bound rst_n's assertion to two periods
# A reset is held low for at least two cycles of its clock, so what its
# assertion reaches through the synchronizer must settle within two periods,
# output delays included: 1600 ps (1818 ps at 1.1 GHz). presetn's bound above
# already covers its own. Among these paths are the falls of pix_in_tready,
# mv_tready, ref_tready, win_valid and pix_out_valid, which the synchronized
# core reset gates, and of s_pready, which the synchronized APB reset gates.
# These six outputs fall asynchronously when their reset pin is asserted.
set_max_delay 1600 -ignore_clock_latency -from [get_ports rst_n]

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

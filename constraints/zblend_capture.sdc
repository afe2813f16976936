# zblend scan capture mode

# Clocks
# The tester gives capture edges at the shift period.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
# The tester holds s_scan_en at 0 and s_test_mode at 1 in this mode. The
# clock gates follow their enables, the reset synchronizers are bypassed, and
# a macro wrapper returns its test word while macro_test_q is 1.
set_case_analysis 0 [get_ports s_scan_en]
set_case_analysis 1 [get_ports s_test_mode]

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

# clk: west streams and window request
set west_inputs [get_ports {pix_in_tvalid pix_in_tdata[*] pix_in_tuser pix_in_tlast
                            ref_tvalid ref_tdata[*] ref_tuser ref_tlast
                            mv_tvalid mv_tdata[*] mv_tuser mv_tlast win_ready}]
set west_outputs [get_ports {pix_in_tready ref_tready mv_tready
                             win_valid win_x[*] win_y[*] win_sof}]
set_input_delay {*}$clk_mean -max 4000 $west_inputs
set_input_delay {*}$clk_mean -min 0 $west_inputs
set_output_delay {*}$clk_mean -max 4000 $west_outputs
set_output_delay {*}$clk_mean -min 0 $west_outputs

# clk: east pixel output
set east_outputs [get_ports {pix_out_valid pix_out_data[*] pix_out_user pix_out_last}]
set_output_delay {*}$clk_mean -max 4000 $east_outputs
set_output_delay {*}$clk_mean -min 0 $east_outputs

# clk: frame sync and scan across the seam
# The instance above assumes 3.5 ns from its south pins, so the north outputs
# leave registers within 3.5 ns (10000 - 3500 - 27 = 6473 ps of output delay),
# and the south inputs keep the same 6473 ps to their first register.
set south_inputs [get_ports {s_fsync s_scan_in[0] s_scan_in[1] s_scan_in[2] s_scan_in[3] s_scan_in[4] s_scan_in[5]}]
set north_outputs [get_ports {n_fsync n_scan_out[0] n_scan_out[1] n_scan_out[2] n_scan_out[3] n_scan_out[4] n_scan_out[5]}]
set_input_delay {*}$clk_mean -max 3500 $south_inputs
set_input_delay {*}$clk_mean -min 0 $south_inputs
set_output_delay {*}$clk_mean -max 6473 $north_outputs
set_output_delay {*}$clk_mean -min 0 $north_outputs

# Static test pins and their feedthroughs
set_input_delay {*}$clk_mean -max 3500 [get_ports {s_scan_en s_test_mode}]
set_input_delay {*}$clk_mean -min 0 [get_ports {s_scan_en s_test_mode}]
set_output_delay {*}$clk_mean -max 3500 [get_ports {n_scan_en n_test_mode}]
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
# Chains 6 and 7 hold the pclk flops, with the budgets of the clk chains.
set_input_delay {*}$pclk_mean -max 3500 [get_ports {s_scan_in[6] s_scan_in[7]}]
set_input_delay {*}$pclk_mean -min 0 [get_ports {s_scan_in[6] s_scan_in[7]}]
set_output_delay {*}$pclk_mean -max 6473 [get_ports {n_scan_out[6] n_scan_out[7]}]
set_output_delay {*}$pclk_mean -min 0 [get_ports {n_scan_out[6] n_scan_out[7]}]

# Resets
# Both resets are asserted asynchronously and released through synchronizers.
# Each is bounded from its pin to one period of the clock it resets, with no
# hold check. The bound counts from the pin, so the input delays are 0.
set_input_delay {*}$clk_mean 0 [get_ports rst_n]
set_input_delay {*}$pclk_mean 0 [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Clock domain crossings
# clk and pclk are asynchronous. The load handshake and the status pulses
# pass through synchronizers, and the programmed set is held stable while the
# core copies it. Each crossing is bounded to one clk period so that the bits
# of a word arrive together, and carries no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

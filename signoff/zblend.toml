include = "signoff/zblend.limits.toml"
design = "designs/zblend.json"

[vars]
build = "build/zblend"

[files]
synth = "$build/synth.v"
def = "$build/views/zblend.def"
gds = "$build/views/zblend.gds"

[[mode]]
name = "func"
sdc = ["constraints/zblend_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zblend_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/zblend_capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# scan is stitched after the floorplan
[[inserted]]
hold = { s_scan_en = 0, s_test_mode = 0 }
ports = ["n_scan_out*"]
stage = "layout"
reason = "scan flops and chains are wired after the floorplan; the clock gates' test pin takes s_scan_en in the RTL, and both pins are held at their functional 0"

# output bits fixed by the format
[[allow]]
what = "constant_output"
names = ["win_x[0]", "win_x[1]", "win_y[0]", "win_y[1]"]
reason = "a window's corner is a multiple of 4, so the two low bits of win_x and win_y are always 0"

[[allow]]
what = "unread_input"
names = ["mv_tdata[28]", "mv_tdata[29]", "mv_tdata[30]", "mv_tdata[31]"]
reason = "bits 31:28 of a motion beat carry nothing and are ignored"

# load handshake and error events
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_q", "u_shadow_regs.ack_q", "u_shadow_regs.need_q", "u_shadow_regs.err_req_q", "u_apb_regs.err_ack_q"]
gated_by = ["u_apb_reset.stage2"]
reason = "the load request and acknowledge and the error events are levels of four-phase handshakes; req is withdrawn at once by the APB reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.bypass_q*", "u_apb_regs.tiles_x_q*", "u_apb_regs.tiles_y_q*", "u_apb_regs.t_q*",
        "u_apb_regs.a_warp_q*", "u_apb_regs.b_warp_q*", "u_apb_regs.a_gain_q*", "u_apb_regs.b_gain_q*",
        "u_apb_regs.weight_q*", "u_apb_regs.coef_q*", "u_apb_regs.imm_q"]
reason = "the programmed set and imm are stable while req is high, and the core copies them only after its synchronizer sees req"

# resets
[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stage2"]
reason = "the synchronized APB reset withdraws the load request at once; the request then passes the core's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "in test mode the synchronizers are bypassed, so the reset pins act directly"

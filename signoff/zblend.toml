include = "signoff/zblend.limits.toml"
design = "designs/zblend.json"

[files]
synth = "build/zblend/synth.v"
def = "build/zblend/views/zblend.def"
gds = "build/zblend/views/zblend.gds"

[[mode]]
name = "func"
sdc = ["constraints/zblend_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zblend_shift.sdc"]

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
reason = "scan flops, chains and the clock gates' test enable are wired after synthesis"

# load handshake and error events
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_q", "u_shadow_regs.ack_q", "u_shadow_regs.need_q"]
reason = "the load request and acknowledge are levels of a four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.*"]
reason = "the programmed set and imm are stable while req is high, and the core copies them only after its synchronizer sees req"

[[crossing]]
scheme = "synchroniser"
from = ["u_shadow_regs.*", "u_apb_regs.*"]
reason = "error events cross as four-phase request and acknowledge levels"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode the synchronizers are bypassed, so the reset pins act directly"

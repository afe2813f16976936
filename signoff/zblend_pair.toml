include = "signoff/zblend_pair.limits.toml"
design = "design.json"

# the block's hand-off folder, as make signoff builds it
[vars]
block = "build/zblend/handoff"

[files]
synth = "build/zblend_pair/synth.v"
def = "build/pair/final/zblend_pair.def"
gds = "build/pair/final/zblend_pair.gds"

[[mode]]
name = "func"
sdc = ["constraints/zblend_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zblend_pair_shift.sdc"]

# the hardened block, from its own run
[[macro]]
name = "zblend"
lef = "$block/zblend.lef"
gds = "$block/zblend.gds"
lib = { slow = "$block/zblend_ss.lib", typical = "$block/zblend_tt.lib", fast = "$block/zblend_ff.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Crossings at this level end on the blocks' pins. Those inside the blocks
# are judged in the block's own sign-off (signoff/zblend.toml).
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
to = ["u_hi.rst_n", "u_lo.rst_n", "u_hi.presetn", "u_lo.presetn"]
reason = "asserted asynchronously; each block releases its reset through its own two-stage synchronizer in each domain, which the block's sign-off judges"

[[crossing]]
scheme = "static"
from = ["u_lo.win_x", "u_lo.win_y", "u_hi.win_x", "u_hi.win_y"]
to = ["lo_win_x", "lo_win_y", "hi_win_x", "hi_win_y"]
reason = "only the two low bits cross, and they are constant 0: a window's corner is a multiple of 4"

include = "signoff/zblend_pair.limits.toml"
design = "design.json"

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
lef = "build/zblend/handoff/zblend.lef"
gds = "build/zblend/handoff/zblend.gds"
lib = { slow = "build/zblend/handoff/zblend_ss.lib", typical = "build/zblend/handoff/zblend_tt.lib", fast = "build/zblend/handoff/zblend_ff.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

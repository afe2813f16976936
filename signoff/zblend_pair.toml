include = "signoff/zblend_pair.limits.toml"
design = "design.json"

# the hardened block, from its own run
[[macro]]
name = "zblend"
lef = "build/zblend/zblend.lef"
gds = "build/zblend/zblend.gds"
lib = { slow = "build/zblend/zblend_ss.lib", typical = "build/zblend/zblend_tt.lib", fast = "build/zblend/zblend_ff.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

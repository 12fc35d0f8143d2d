include = "signoff/skive_vrf.limits.toml"
design = "designs/skive_vrf-eco.json"
patience = 4

# Sources from build/eco/src (make eco-src)
[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/src/sim/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/sim/fakeregfile_128x64.sv"]

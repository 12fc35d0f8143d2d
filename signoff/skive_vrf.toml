include = ["signoff/skive_vrf.limits.toml", "signoff/skive_vrf.common.toml"]
design = "designs/skive_vrf.json"
patience = 4

[files]
synth = "build/flow/skive_vrf/results/asap7/skive_vrf/base/1_2_yosys.v"
odb = "build/flow/skive_vrf/results/asap7/skive_vrf/base/6_final.odb"
gds = "build/flow/skive_vrf/results/asap7/skive_vrf/base/6_final.gds"

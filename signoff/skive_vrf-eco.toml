include = ["signoff/skive_vrf.limits.toml", "signoff/skive_vrf.common.toml"]
design = "designs/skive_vrf-eco.json"
patience = 4

# The patched sources come from make eco-src, the netlist from their
# synthesis, and the layout from the ECO stage on the routed base.
[files]
synth = "build/flow/skive_vrf/results/asap7/skive_vrf/eco_synth/1_2_yosys.v"
odb = "build/flow/skive_vrf/results/asap7/skive_vrf/eco/6_final.odb"
gds = "build/flow/skive_vrf/results/asap7/skive_vrf/eco/6_final.gds"

# The slices, the pins, the outline, the clock tree and every placed base
# cell stay as the routed base has them.
[frozen]
start = "build/flow/skive_vrf/results/asap7/skive_vrf/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_select.younger_cancels*"]
reason = "the three count flops of the ECO join an existing clock leaf of u_select"

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

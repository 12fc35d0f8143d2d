# Skive-VRF slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 2.5

[timing]
max_delay_ns = 1.176

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline, fixed at RTL freeze: the slice at the specification's 53%
# utilization, 106.0 x 84.24 um
[[goal]]
figure = "die_area_um2"
max = 8950

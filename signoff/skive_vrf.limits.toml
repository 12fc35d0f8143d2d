# Skive-VRF top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 17000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 1.2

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

# South edge
[[timing.port]]
name = "dispatch_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wakeup_*"
modes = ["func"]
input_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# North edge
[[timing.port]]
name = "operand_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "writeback_*"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# West and east edges
[[timing.port]]
name = "refill_in_*"
modes = ["func"]
input_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "refill_out_*"
modes = ["func"]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained workload
[[goal]]
figure = "bench_uops_per_kcycle"
min = 1700

# Outline, fixed at RTL freeze: the four slices at the specification's 53%
# utilization (106.0 x 84.24 um) in a row over the 57.24 um south strip,
# 465.856 x 142.56 um
[[goal]]
figure = "die_area_um2"
max = 66500

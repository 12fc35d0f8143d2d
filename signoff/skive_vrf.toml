include = "signoff/skive_vrf.limits.toml"
design = "designs/skive_vrf.json"
patience = 4

[files]
synth = "build/flow/skive_vrf/results/asap7/skive_vrf/base/1_2_yosys.v"
odb = "build/flow/skive_vrf/results/asap7/skive_vrf/base/6_final.odb"
gds = "build/flow/skive_vrf/results/asap7/skive_vrf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/skive_vrf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skive_vrf_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "vrf_slice"
lef = "build/flow/vrf_slice/results/asap7/vrf_slice/base/vrf_slice.lef"
gds = "build/flow/vrf_slice/results/asap7/vrf_slice/base/6_final.gds"
lib = { slow = "build/flow/vrf_slice/results/asap7/vrf_slice/base/vrf_slice_slow.lib", typical = "build/flow/vrf_slice/results/asap7/vrf_slice/base/vrf_slice_typ.lib", fast = "build/flow/vrf_slice/results/asap7/vrf_slice/base/vrf_slice_fast.lib" }
report = "build/signoff/vrf_slice/report.json"

# Power is fed from the chip's bumps, one rail every 50 um on M9. The
# sources below were written by flow/scripts/bump_sources.tcl.
[power]
mode = "func"
sources.VDD = [["M9", 36.680, 25.000], ["M9", 36.680, 75.000], ["M9", 36.680, 125.000], ["M9", 62.600, 25.000], ["M9", 62.600, 75.000], ["M9", 62.600, 125.000], ["M9", 114.440, 25.000], ["M9", 114.440, 75.000], ["M9", 114.440, 125.000], ["M9", 166.280, 25.000], ["M9", 166.280, 75.000], ["M9", 166.280, 125.000], ["M9", 218.120, 25.000], ["M9", 218.120, 75.000], ["M9", 218.120, 125.000], ["M9", 269.960, 25.000], ["M9", 269.960, 75.000], ["M9", 269.960, 125.000], ["M9", 321.800, 25.000], ["M9", 321.800, 75.000], ["M9", 321.800, 125.000], ["M9", 373.640, 25.000], ["M9", 373.640, 75.000], ["M9", 373.640, 125.000], ["M9", 425.480, 25.000], ["M9", 425.480, 75.000], ["M9", 425.480, 125.000]]
sources.VSS = [["M9", 59.400, 50.000], ["M9", 59.400, 100.000], ["M9", 59.400, 150.000], ["M9", 111.240, 50.000], ["M9", 111.240, 100.000], ["M9", 111.240, 150.000], ["M9", 137.160, 50.000], ["M9", 137.160, 100.000], ["M9", 137.160, 150.000], ["M9", 189.000, 50.000], ["M9", 189.000, 100.000], ["M9", 189.000, 150.000], ["M9", 240.840, 50.000], ["M9", 240.840, 100.000], ["M9", 240.840, 150.000], ["M9", 292.680, 50.000], ["M9", 292.680, 100.000], ["M9", 292.680, 150.000], ["M9", 344.520, 50.000], ["M9", 344.520, 100.000], ["M9", 344.520, 150.000], ["M9", 396.360, 50.000], ["M9", 396.360, 100.000], ["M9", 396.360, 150.000], ["M9", 448.200, 50.000], ["M9", 448.200, 100.000], ["M9", 448.200, 150.000]]

# Ports that the specification's budgets leave out
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in[1]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[1]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The specification's budgets again for shift mode, where the same SDC
# budgets stand
[[timing.port]]
name = "dispatch_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "wakeup_*"
modes = ["shift"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "lane_*"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "operand_*"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "writeback_*"
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "refill_in_*"
modes = ["shift"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "refill_out_*"
modes = ["shift"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.toggle"]
reason = "the update toggle of the ring crosses to core_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held"]
reason = "held configuration, loaded into the core when the synchronized toggle changes"

include = "signoff/vrf_slice.limits.toml"
design = "designs/vrf_slice.json"
patience = 3

[files]
synth = "build/flow/vrf_slice/results/asap7/vrf_slice/base/1_2_yosys.v"
odb = "build/flow/vrf_slice/results/asap7/vrf_slice/base/6_final.odb"
gds = "build/flow/vrf_slice/results/asap7/vrf_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vrf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The slice is tested where it stands, in the top's bench.
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# Port budgets of the slice. The grant bundle and the distributed core reset
# come from the top's registers over up to 350 um of buffered wire, so the top
# keeps 706 ps of the cycle and the slice 470 ps. For hold they change no
# earlier than a register's clock-to-output at FF, 20 ps.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "grant_*"
input_ns = [0.020, 0.706]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.020, 0.706]

# The writeback pins keep 60 ps of the top's 470 ps for its input buffers and
# its split clock branches, and 40 ps for hold.
[[timing.port]]
name = "writeback_*"
input_ns = [-0.040, 0.530]

[[timing.port]]
name = "operand_*"
output_ns = [0.0, 0.470]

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

[[timing.port]]
name = "ring_in_*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "ring_rst_n"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "ring_out_data"
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0, scan_ring_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

[[crossing]]
scheme = "synchroniser"
from = ["u_writeback.collision"]
reason = "the sticky collision bit is read in the ring domain through a two-flop synchronizer"

# Either scan enable too late for the shift period must fail the shift
# mode's setup
[[fault]]
patch = "tests/faults/scan_en_late_vrf_slice.patch"
fails = "slack:setup/shift/SS"

[[fault]]
patch = "tests/faults/scan_ring_en_late_vrf_slice.patch"
fails = "slack:setup/shift/SS"

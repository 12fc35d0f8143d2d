# Skive-VRF

Skive-VRF is the vector register file and read-port arbiter of one core of an
out-of-order long-vector processor. It holds 64 physical vector registers of
4,096 bits for eight 64-bit lanes, selects up to two micro-ops a cycle from a
32-entry issue queue, grants their source reads on four bank pairs or a
14-slot operand cache, and delivers the operands at the lanes four cycles
after selection. It is built in ASAP7 at 850 MHz as a top level (`skive_vrf`)
with four hardened slices (`vrf_slice`) and 36 SRAM macros.

![routed slice](runs/2026-12-24-slice-routed-108.png)

One routed slice (106.0 x 108.0 um): the eight bank macros in a row across
the south part, each facing pair's pin channel between them, the write data
steering in the strip under the row, and the crossbar, cache slots and
operand registers above it.

**Status: not signed off.** The slice is routed, has a GDS and routed
views, and its first full sign-off run fails on six items of its own
(`runs/2026-12-24-slice-signoff-1.rst`). The top has a clock tree balanced to the
slices' own latency at both corners; its first global route overflowed
where about 5,000 hold buffers crowded the refill inputs and the payload
macros. With the kit's delay cells freed for hold repair it needs 178, but
global routing still overflows around the payload macros
(`runs/2026-12-24-top-cts-3.rst`). The top has no GDS or sign-off run yet.
The open items are listed in `signoff/pending` and below.

## Targets

Figures from the runs named. Timing before routing is an estimate from
placement or global-route parasitics at the SS corner, and every SRAM figure
rests on the kit's typical-only views.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.176 ns (850 MHz), setup and hold with OCV in every mode | slice routed, sign-off: setup -17.4 ps at SS (5 endpoints), hold +1.7 ps; top after its tree and repair (placement parasitics, routed slice views): setup -98.3 ps at the writeback pins, hold +6.5 ps against the 8 ps margin | `runs/2026-12-24-slice-signoff-1.rst`, `runs/2026-12-24-top-cts-3.rst` |
| select loop margin | at least 100 ps setup slack at SS after routing | not met: -3.5 ps placed (top WNS, loop paths) | `runs/2026-12-24-top-cts-1.rst` |
| throughput | at least 1,700 micro-ops per 1,000 cycles | 1,942 (bench `workload`); 1,284 with alternating halves, for information | `signoff run --only bench` |
| latency | select to operands at most 5 cycles; refill exactly 2 | 4 and 2 (`select_to_lane_cycles`, `refill_cycles`, every bench run) | same |
| cells | about 113,000 with 36 macros | about 114,500 placed (4 x 21,246 slice + 29,532 top), 36 macros | `runs/index.rst` |
| SLVT | at most 25% of cells | slice 16.3%, top 11.4% (placed) | same |
| slice utilization | 53% | 37.7%, not met (routability, see `doc/plan.rst`) | `make floorplan-check` |
| outline | about 3:1, slice channels at most 12 um | 465.9 x 166.3 um (2.8:1), 10.2 um channels | `doc/plan.rst` |
| static IR drop | 3% per rail (2% top, 1% slice) | slice 1.13% (VSS) and 1.11% (VDD), not met; top not run | `runs/2026-12-24-slice-signoff-1.rst` |
| DRC, LVS, antennas | as a stock block | slice: DRC and LVS pass (DRC on 36 of 121 windows; LVS traces metal only, the kit has no deck), one short left by the router; top not run | same |
| coverage, mutants | 90% lines and branches; mutant thresholds | pass at both levels (two survivors, below) | `make bench` |

The project's own checks: the floorplan and scan check passes on the placed
108.0 um slice (37.7%, both chains traced) and on the top placed beside it
(all 578 refill pins of each side on their edge); the scan-shift simulation
passed through the placed 108.0 um slice's chains of 3,349 and 4 flops, and
was not run on the routed slice or on the top placed beside it; the four-state power-up check passes on the RTL
of both levels; each fails on its broken copy. Flat timing waits for routed
netlists.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | simulation models of the two SRAM macros, with the LEF's pins |
| `model/` | the cycle-accurate reference model, and two Murphi protocol models |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configurations and hook scripts of both levels |
| `designs/`, `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | own checks: floorplan and scan targets, four-state power-up, late reset capture, scan shift, flat timing |
| `tests/` | deliberately faulty inputs for the own checks |
| `doc/` | the plan, the interface, the design review and the protocol models |
| `runs/` | run records and layout pictures |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs the lock comparison, the bench with coverage and mutants at both
levels, the slice flow through placement, the floorplan and scan check and its
fault case, and early sign-off at both levels (16.9 minutes on this machine from a clean clone at commit `437f87e`, with a flow run of the top beside it).
Other targets:

| target | what it does |
|---|---|
| `make model` | the Murphi models (needs the Debian package `rumur`), outside CI |
| `make slice`, `make top` | each level through placement |
| `make xcheck` | four-state power-up simulation in Icarus |
| `make late-capture` | bench runs `late_core` and `late_ring` in Verilator, with each reset synchronizer capturing the release one edge late, and their fault case |
| `make scanshift` | scan shift through every chain of both placed levels |
| `make flat-timing` | flat timing of the routed block in `sta`, both modes at SS and FF, and its fault case |
| `make signoff` | both levels to GDS and every sign-off check (hours; not yet passing) |

Tools: the machine's `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and rumur.

## What is open

* The slice's own misses: setup on the writeback inputs, slew on the
  writeback bank select, clock-pin slew, IR drop and one short
  (`signoff/pending`).
* The writeback window: the slice was closed against the top's own 470 ps
  and 0 ps, which leaves the top nothing for its clock paths, so the
  writeback pins miss setup and hold together at the top. The slice is to be
  closed again against 530 ps and -40 ps; a trial of that met setup after
  global route (`runs/2026-12-24-top-cts-3.rst`).
* The top's global route, GDS and every sign-off check after its tree.
* The select loop's 100 ps margin for the ECO, and the ECO revision.
* IR drop with the bump feed points (`flow/scripts/bump_sources.tcl` writes
  them from the routed top), DRC, LVS and flat timing (`make flat-timing`,
  written, waiting for routed netlists).
* Two mutants survive at the ports because they are equivalent there: a bank
  macro's read enable held at 1 (the macro reads more often, and the data is
  used only after a valid read), and a bank pair's write register loading in
  every cycle (its clock gate held open; the macro is written only on a
  write enable).
* The slice's utilization is 37.7% against the specification's 53%.

# Skive-VRF

Skive-VRF is the vector register file and read-port arbiter of one core of an
out-of-order long-vector processor. It holds 64 physical vector registers of
4,096 bits for eight 64-bit lanes, selects up to two micro-ops a cycle from a
32-entry issue queue, grants their source reads on four bank pairs or a
14-slot operand cache, and delivers the operands at the lanes four cycles
after selection. It is built in ASAP7 at 850 MHz as a top level (`skive_vrf`)
with four hardened slices (`vrf_slice`) and 36 SRAM macros.

![placed top level](runs/2026-12-24-top-place-2.png)

The placed top level: the four slices along the north edge, the select loop
and its queue halves in the south strip, the payload macros at the south edge.

**Status: not signed off.** Both levels are placed with scan; no level is
routed yet. The open items are listed in `signoff/pending` and below.

## Targets

Figures from the runs named, all at commit `8612b20` (14 cache slots).
Timing at placement is an estimate from placement parasitics at the SS
corner, and the SRAM figures rest on the kit's typical-only views.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.176 ns (850 MHz), setup and hold with OCV in every mode | placed, SS setup: slice +323.5 ps, top -18.4 ps after repair; hold not yet timed on a built tree | `runs/2026-12-24-cache-size.rst` |
| select loop margin | at least 100 ps setup slack at SS after routing | not met: the worst top paths (-18.4 ps placed) are loop paths | same |
| throughput | at least 1,700 micro-ops per 1,000 cycles | 1,942 (bench `workload`); 1,284 with alternating halves, for information | `signoff run --only bench` |
| latency | select to operands at most 5 cycles; refill exactly 2 | 4 and 2 (bench, every run) | same |
| cells | about 113,000 with 36 macros | 114,912 placed (4 x 21,103 + 30,500), 36 macros | `runs/2026-12-24-cache-size.rst` |
| SLVT | at most 25% of cells | slice 23.0%, top 12.5%, block 20.2% (placed) | same |
| slice utilization | 53% | 50.8% | same |
| outline | about 3:1, slice channels at most 12 um | 465.9 x 155.5 um, 10.2 um channels | `runs/2026-12-24-top-place-1.rst` |
| static IR drop | 3% per rail (2% top, 1% slice) | not run | |
| DRC, LVS, antennas | as a stock block | not run | |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass at both levels | `make bench` |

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
| `scripts/` | own checks: floorplan and scan targets, four-state power-up, scan shift |
| `tests/` | deliberately faulty inputs for the own checks |
| `doc/` | the plan, the interface, the design review and the protocol models |
| `runs/` | run records and layout pictures |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make check

It runs the lock comparison, the bench with coverage and mutants at both
levels, the slice flow through placement, the floorplan and scan check and its
fault case, and early sign-off at both levels (14.5 minutes on this machine from a clean clone).
Other targets:

| target | what it does |
|---|---|
| `make model` | the Murphi models (needs the Debian package `rumur`), outside CI |
| `make slice`, `make top` | each level through placement |
| `make xcheck` | four-state power-up simulation in Icarus |
| `make scanshift` | scan shift through every chain of both placed levels |
| `make signoff` | both levels to GDS and every sign-off check (hours; not yet passing) |

Tools: the machine's `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and rumur.

## What is open

* Routing of both levels, GDS, the slice's routed abstract, and every
  sign-off check after placement. The first route of the slice (16 slots)
  overflowed after 3,774 hold buffers on the macro inputs
  (`runs/2026-12-24-slice-route-1.rst`).
* The select loop's 100 ps margin for the ECO.
* IR drop, DRC, LVS, flat timing across the hierarchy.
* The ECO revision.

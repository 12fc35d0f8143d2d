vrf_slice, route 11: a scan enable for each clock, strips to the pin edge
=========================================================================

Route 11 is the slice built by ``make -C flow slice-final`` at 8 threads
from an empty build folder, at commit ``ab5a829``. It is the first slice
with ``scan_ring_en`` on its four ``ring_clk`` flops, and its M5 strips over
the bank macros' pin edges now reach the edge and are laid before the
detailed route. The main route ended with no marker, and so did the repair
stage's route, after 58 markers had stood for three iterations. Sign-off
reads ``SIGNOFF OPEN``: everything passes but port skew, by 1.4 ps on one
grant register, and the die-area goal, both listed. A probe of the route
stage's database without the repair stage was signed off first.

Synthesis to global route
-------------------------

Synthesis gave 22,462 cells. Scan insertion swapped 3,353 flops and put
each ``SE`` on its clock's enable; ``make floorplan-check`` found all 3,377
``SE`` pins (flops and clock gates) on the right port, chain 0 of 3,349 flops
on ``core_clk`` and chain 1 of 4 on ``ring_clk``, and the placed slice at
37.7%. The tree took 256 hold cells and global route 168 more. Global
routing had no overflow (402,443 um), and its repair ended at +30.8 ps
against its 30 ps margin. Synthesis to global route took 12 minutes.

Macro-edge strips
-----------------

The first start of this run still left a 48 nm column of M5 free at each
macro's pin edge. Route 10's short had come down from M5 inside the edge
onto the end of a VSS bar, and that column still allowed it, so the run was
stopped after its first iteration (17,665 markers) and the strips were taken
to the edge. Pin access on the global-route database gave the bank macros
1,260 planar access points on M4 and none by a via with either strip, and
no pin without access. The restarted route was never held by a macro pin.

Detailed route
--------------

The route stage took 3 h 03 min at 8 threads. From iteration 8 on, each
iteration ran on about one core for 7 to 14 minutes::

   iteration  0       1      2      3    4    5    6    7    8   9   12  13-15  16  18-20  21
   markers    17,748  6,998  6,407  944  491  207  130  105  75  64  45  44     3   2      0

From iteration 10 the markers stood in two places: the mouth of bank
pair 2's channel at the top of the macro row (x = 61.8 to 63.8 um,
y = 41.0 to 42.0 um), on operand-cache slot clock nets and their
neighbours, and the crossbar above bank pair 1 (y = 73.5 to 75.2 um).
Iteration 16 cleared both. The marker reroute had nothing to do (wire
length 350,252 um).

Repair after routing
--------------------

The repair stage sized the routed slice on its own extraction::

   [INFO FLW-0940] route repair, before: setup 1.9 ps, hold 3.2 ps, 7 slew and 0 capacitance violations
   [INFO FLW-0940] route repair, after hold repair: setup 12.0 ps, hold 5.6 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0941] route repair: 9 changed cells, wires of 92 nets removed

Its route of those 92 nets went 1,435, 238, 224, 61, 58, 58 and 0 markers
in seven iterations of 3 to 15 minutes, and the marker reroute had nothing
to do. The route, the repair and the finishing stages took 4 h 25 min together.

Sign-off of a probe
-------------------

The route stage's database was finished in a scratch folder without the
repair stage (fill, final report and GDS, 3 minutes) and signed off with a
copy of ``signoff/vrf_slice.toml`` pointing at it. It is not the committed
flow's result. The verdict is ``SIGNOFF FAIL`` with 26 checks passed, among
them slack in both modes, routing, LVS, DRC, equivalence, crossings, the
static drop and the two fault cases of the late scan enables; it fails
clocks, electrical and the die-area goal (and ``record``, which knows no
probe)::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 7 pins over; worst _30225_/B2 0.3291 ns (at most 0.32), place6995/A 0.3288 ns (at most 0.32)
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.06057 ns (at most 0.0588), u_grant.read_valid[2]$_SDFF_PN0_/CLK at 0.2841, mean 0.3447; 1 of 1406 port registers over
   FAIL  goals        0 of 1 items passed
         fail die_area_um2: 11448 (at most 8950)

The shift mode's worst setup path is now the collision bit's crossing
(+869.4 ps against its one-core-period bound); no path from either scan
enable crosses clocks. The 7 slew pins are those the repair stage sized.
One grant register is clocked 60.6 ps before the port registers' mean, 1.8 ps
beyond the 5% that sign-off allows; route 10's probe read 56.8 ps there.
That register, ``u_grant.read_valid[2]``, stands alone in bank pair 2's
channel (64.1, 33.8 um), and the tree builder hung it on a branch net
(``clknet_1_1__leaf_core_clk_regs``, driven by a BUFx24) beside eight leaf
buffers, so it misses the leaf buffer's delay that every other register
has.

What followed
-------------

After the tree, ``post_cts.tcl`` now gives each register on a net that
also drives leaf buffers a leaf buffer of its own, of the leaves' size
(``FLW-0926``). The tree stage alone was run again from this slice's
placement in a scratch folder: one register was moved, and at SS on
placement parasitics ``u_grant.read_valid[2]`` is clocked 11.8 ps before the
registers' mean of 348.1 ps, against 48.1 ps before it without the change.
The tree's repair then ended at +37.2 ps (+36.8 ps before) with 266 hold
cells (256 before). The change has not been routed.

========================= ============================== ==============================
figure                    route 10, probe                route 11, probe
========================= ============================== ==============================
setup, SS, func           -15.2 ps, 21 endpoints         +4.8 ps
setup, SS, shift          -166.5 ps (``scan_en``)        +869.4 ps (collision crossing)
hold, SS, TT and FF       +26.7, +13.9 and +1.7 ps       +25.3, +14.5 and +3.2 ps
slew pins over, SS        0                              7 (329.1 ps, limit 320 ps)
port skew, SS             56.8 ps                        60.6 ps
clock-pin slew, TT        53.1 ps                        52.2 ps
static drop               0.57%                          0.53%
DRC, LVS, routing         DRC passes, LVS and routing    pass
                          fail
placed cells              23,454                         23,441
wire length               349,590 um                     350,252 um
power (workload, TT)      69.8 mW                        69.8 mW
========================= ============================== ==============================

Sign-off
--------

``signoff run signoff/vrf_slice.toml --record`` on the committed flow's
slice (with the repair stage) reads ``SIGNOFF OPEN`` once the routing and
electrical rows, under which nothing failed any more, are taken out of the
pending list: 25 checks pass, and clocks and goals are open::

   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.060245 ns (at most 0.0588), u_grant.read_valid[2]$_SDFF_PN0_/CLK at 0.2841, mean 0.3444; 1 of 1406 port registers over
   OPEN  goals        0 of 1 items passed
         fail die_area_um2: 11448 (at most 8950)

Setup is +16.3 ps at SS in the functional mode and +868.6 ps in the shift
mode, hold +6.0 ps at FF, the static drop 0.53%, the clock-pin slew 52.1 ps
at TT, and power 69.8 mW on the workload. The slice's timing views were
written from it (one corner a session; 260.0 ps of mean latency at SS). Its
merged GDS, and the top and the ECO revision on it, were not built.

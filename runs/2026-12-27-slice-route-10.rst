vrf_slice, route 10: the committed flow from an empty build folder
===================================================================

Route 10 is the slice built by ``make -C flow slice-final`` at 8 threads
from an empty build folder, with the flow as committed at ``726fe11``
(route 9's settings, the macro-edge vias removed by the grid script, and the
repair after routing taking only the changed cells' nets and their
abutting neighbours'). It was run to rebuild the slice under the shift
mode's new timing of ``scan_en``, since the slice's RTL is unchanged. It
did not finish: the main route held markers on one read data net, and the
repair stage's route was stopped for time in its second cleanup round.

Synthesis gave 22,470 cells, as before, and the placed slice is 37.7%
(``make floorplan-check``). Synthesis to global route took 7 minutes.

Detailed route
--------------

The route stage took 1 h 55 min at 8 threads, beside other runs::

   iteration  0       1      2      3    4    5    6   7   9   12  16 ... 24
   markers    17,583  6,756  7,213  847  265  189  95  46  45  21  2      2

   cleanup round        1   2   3
   markers after it     4   6   8

Every marker from iteration 16 on is one net,
``g_bank[1].u_bank_pair.u_low.read_data[43]``, shorted on M4 against the
macro's VSS bars and its obstruction just inside its pin edge, at
x = 35.94 to 36.07 um (the edge is at 36.12 um)::

   violation type: Short
     srcs: net:g_bank\[1\].u_bank_pair.u_low.read_data\[43\] net:VSS
     bbox = (35.9410, 37.2960) - (36.0720, 37.3200) on Layer M4

This is route 9's fault on the same pin. There the marker reroute with M5
strips over the macros' pin edges cleared it; here the three rounds, which
lay the same strips, did not.

Repair after routing
--------------------

The repair stage (``route_repair.tcl``) sized the routed slice on its own
extraction::

   [INFO FLW-0940] route repair, before: setup -16.1 ps, hold 1.7 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0051] Resized 29 instances: 26 up, 0 up match, 0 down, 3 VT
   [INFO FLW-0940] route repair, after hold repair: setup 10.2 ps, hold 5.0 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0941] route repair: 41 changed cells, wires of 197 nets removed
   [WARNING FLW-0947] route repair: the route stopped (DRT-1231) at u_crossbar.g_operand\[5\].data_q\[50\]$_DFF_P_; wires of 218 more nets removed, route attempt 2

The second attempt went 6,039, 908, 609, 115, 65, 38, 36 and 36 markers and
ended its eight iterations at 2, again on ``read_data[43]``. The cleanup
rounds took 7 to 10 minutes an iteration for that one net; the first left 4
markers, and the second was stopped at 7 so that the probe below could be
signed off in this session.

Sign-off of a probe
-------------------

The route stage's database (``5_2_route.odb``, 8 markers) was finished in a
scratch folder without the repair stage (fill, final report and GDS, 2
minutes) and signed off with a copy of ``signoff/vrf_slice.toml`` pointing
at it. It is not the committed flow's result, since it skips the repair.
The verdict is ``SIGNOFF FAIL``: 24 checks pass, among them DRC, equivalence,
the RTL check, gate-level tests, the clock checks, electrical and the
static drop (0.57%), and routing, LVS, slack and the die-area goal fail::

   FAIL  slack        34 of 36 items passed
         fail setup/func/SS: -0.015191 ns (at least 0), writeback_preg[1] to u_writeback.g_bank[0].data_q[65]$_DFF_P_/D; 21 of 7370 endpoints miss, by 0.14 ns in all
         fail setup/shift/SS: -0.16654 ns (at least 0), scan_en to u_ring.u_collision_sync.stage1$_DFF_P_/SE; 4 of 10747 endpoints miss, by 0.666 ns in all
   FAIL  lvs          6 of 7 items passed
         fail shorts: 1 shorts: VSS to g_bank[1].u_bank_pair.u_low.read_data[43]
   FAIL  routing      4 of 8 items passed
         fail rules/Metal_Spacing/M5: 19 in .../routing/violations.txt: _00040_ and obstruction: at 44.152 7.566 um, ...
         fail rules/Short/M4: 2 ...: VSS and g_bank[1].u_bank_pair.u_low.read_data[43] at 36.007 37.308 um, ...
         fail rules/Short/M5: 1 ...: g_bank[1].u_bank_pair.u_low.read_data[43] and obstruction: at 35.964 39.222 um

The shift mode now times ``scan_en``. Into the ``core_clk`` flops its worst
setup path has several nanoseconds to spare; into the four ``ring_clk``
flops it is a crossing, bounded to one core period, and misses by 166.5 ps.
Sign-off counts that bound from the mean clock arrival (350 ps at the
reference register), so 470 ps of input delay leave 290 ps for the port
to the ``SE`` pins, and the path took 456 ps, 132 ps of it in a hold delay
cell at the port::

   0.4700    0.8204 v input external delay
   0.0181    0.8385 v scan_en (in)
   0.1325    0.9710 v hold8758/Y (HB4xp67_ASAP7_75t_R)
   ...
             1.2766 v u_ring.u_collision_sync.stage1$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
   1.1760    1.1760   max_delay
            -0.1665   slack (VIOLATED)

The flow had cut those paths, so no repair saw them.

The 19 M5 spacing errors stand between the strips that the cleanup lays
over the macros' pin edges and wires that the main route had put beside
them before the strips existed; the router does not report those.

========================= ============================== ==============================
figure                    route 9                        route 10, probe
========================= ============================== ==============================
setup, SS, func           -18.3 ps, 20 endpoints         -15.2 ps, 21 endpoints
setup, SS, shift          not timed from ``scan_en``     -166.5 ps, 4 endpoints (``scan_en``)
hold, SS, TT and FF       +25.1, +14.5 and +3.6 ps       +26.7, +13.9 and +1.7 ps
slew pins over, SS        1 (324.6 ps, limit 320 ps)     0
port skew, SS             55.4 ps                        56.8 ps
clock-pin slew, TT        55.4 ps                        53.1 ps
static drop               0.57%                          0.57%
DRC, LVS, routing         pass                           DRC passes, LVS and routing fail
placed cells              23,381                         23,454
wire length               348,897 um                     349,590 um
power (workload, TT)      69.8 mW                        69.8 mW
========================= ============================== ==============================

What followed
-------------

* The M5 strips are laid by one script ahead of the detailed route at both
  levels (``flow/scripts/macro_edge_strips.tcl``), and the cleanup lays
  them only where they are missing. A route with them was started on a
  copy of route 10's global route and stopped in its second iteration for
  time, so it is not yet seen to converge.
* The flow's constraints give ``scan_en`` into the ``ring_clk`` flops the
  shift mode's bound instead of a false path, so that the repairs see it.
* A probe of the top on this commit (the slice's tree views, scratch build
  folder) shows that the bound cannot be met with one ``scan_en`` for both
  clocks. At placement, with ideal clocks, the top's ring reset synchronizer
  meets it by 268 ps, but after the tree the repair stood at -125.2 ps at
  ``u_ring_reset.u_sync.stage1``'s ``SE`` pin, the launch counting the top's
  mean clock arrival. ``scan_en`` also reaches the slices' pins 856 to
  1,130 ps after the clock edge at placement (470 ps outside and 386 to
  660 ps of the top's tree), where each slice's constraints assume 470 ps,
  so flat timing of the slices' ``ring_clk`` flops would miss by more. A
  smaller input budget does not close the slices' share. The ring domain
  needs a scan enable that reaches it within its own clock: for example
  ``scan_en`` taken into ``ring_clk`` by a synchronizer of its own at each
  level, outside the chains, since the tester holds ``scan_en`` for many
  cycles around each change. That is an RTL and scan change, not made here.
* The slice was started again from an empty build folder with both
  changes; it had not reached its detailed route at this landing.

Not run: the slice's routed views, the top on a routed slice of this
commit, and a slice that finished the repair stage.

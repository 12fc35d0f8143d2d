vrf_slice, route 12: a leaf buffer for the grant register after routing
=======================================================================

Route 12 is route 11 with its one port-skew miss mended in the repair stage
after routing. Route 11 had ``u_grant.read_valid[2]``, alone in bank pair
2's channel, hung on a branch net of the clock tree beside eight leaf
buffers, so it was clocked 60.2 ps before the port registers' mean at SS,
over the 58.8 ps allowed (``2026-12-28-slice-route-11.rst``). The rule that
gives such a register a leaf buffer of its own (``FLW-0926``) had been put
after the tree, which would have meant routing the slice again (about
4.5 hours). It now runs at the start of the repair stage after routing, so
the committed flow's route stage is route 11's, and only the repair and
finishing stages ran again (``make -C flow slice-final`` at 8 threads, from
route 11's route-stage database, 1 h 44 min with the views and the merged
GDS).

Repair stage
------------

The stage found the same register and nothing else::

   [INFO FLW-0940] route repair, before: setup 1.9 ps, hold 3.2 ps, 7 slew and 0 capacitance violations
   [INFO FLW-0926] registers on branch nets: 1 given a leaf buffer
   [INFO FLW-0940] route repair, after hold repair: setup 12.0 ps, hold 5.6 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0941] route repair: 11 changed cells, wires of 118 nets removed

The repairs read exactly as in route 11, which changed 9 cells and 92
nets. The route of the 118 nets went 1,544, 244, 240, 68, 50, 50, 2 and 2
markers in the stage's eight iterations, and the flow's marker reroute left
none. The seventh iteration alone took 36 minutes on about one core.

Timing views
------------

The views are now written with both scan enables free, so that they carry
the enables' arcs for the top's shift mode (``block_views.tcl``). On route
11's database this added exactly four arcs to the slow view and changed
nothing else. Route 12's views give 260.3 ps of mean latency at SS, 200.6 ps
at TT and 167.2 ps at FF.

Sign-off
--------

``signoff run signoff/vrf_slice.toml --record`` reads ``SIGNOFF OPEN`` with
28 checks passed and only the locked die-area goal open::

   PASS  clocks       16 of 16 items passed
   OPEN  goals        0 of 1 items passed
         fail die_area_um2: 11448 (at most 8950)
   SIGNOFF OPEN vrf_slice (not signed off): 28 passed; open: goals

==================================== ============================ ============================
figure                               route 11                     route 12
==================================== ============================ ============================
setup, SS, func                      +16.3 ps                     +15.6 ps
setup, SS, shift                     +868.6 ps                    +868.6 ps (collision crossing)
hold, FF                             +6.0 ps                      +5.8 ps
hold, SS, shift                      not read                     +24.3 ps (``scan_ring_en``)
port skew, SS                        60.2 ps (fails)              52.2 ps
clock-pin slew, TT                   52.1 ps                      50.6 ps
static drop, VDD and VSS             0.53%                        0.53% and 0.39%
slew and capacitance pins over       0                            0
power (workload, TT)                 69.8 mW                      69.9 mW
==================================== ============================ ============================

The worst port register is now ``u_writeback.g_bank[0].data_q[59]``, 52.2 ps
after the mean. Routing, DRC, LVS, equivalence, crossings, the bench, gate
simulation, coverage, mutants and the two late-enable fault cases pass.
The top and the ECO revision are built on this slice next.

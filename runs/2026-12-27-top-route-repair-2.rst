skive_vrf, repair after detailed routing, second run (build 10)
===============================================================

The repair stage (``route_repair.tcl``, ``2026-12-27-top-route-repair.rst``)
ran again on build 10's routed database, this time to be routed, with the
repairs on 4 threads and the route on 11, beside the slice's own run.

Repairs
-------

They gave exactly the figures of the stopped run at ``be062cf``::

   [INFO FLW-0940] route repair, before: setup -109.3 ps, hold 2.6 ps, 248 slew and 0 capacitance violations
   [INFO FLW-0940] route repair, after sizing for setup: setup 10.0 ps, hold 2.5 ps, 228 slew and 0 capacitance violations
   [INFO FLW-0940] route repair, after sizing for slew: setup 10.0 ps, hold 2.5 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0940] route repair, after hold repair: setup 10.0 ps, hold 5.0 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0941] route repair: 573 changed cells, wires of 12253 nets removed

and took about an hour before the route began.

Route
-----

The route stopped in iteration 2 with the error of the first run, on the
same pin::

   [ERROR DRT-1231] Pin u_issue1.g_entry\[11\].slot_q\[2\]$_DFF_P_/D does not have access point
   [WARNING FLW-0947] route repair: the route stopped (DRT-1231) at u_issue1.g_entry\[11\].slot_q\[2\]$_DFF_P_; wires of 131 more nets removed, route attempt 2

The error comes from the router's worker, which keeps only those access
points of a pin that lie inside its own box and stops when none is left, so
it depends on where an iteration's workers cut the die, and it recurs at the
same pin and iteration. The stage now reads the pin from its log, removes
the wires of every net of the cells within 2 um of the pin's cell, and
starts the route again. The second start passed iteration 2 and the pin.

It converged far more slowly than the full route of build 10::

   iteration              0       1       2      3      4      5      6
   build 10, full route   22,593  7,683   7,958  1,757  712    410    354
   repair, first start    29,480  6,033   stopped in iteration 2 (DRT-1231)
   repair, second start   34,470  11,044  9,345  6,880  6,137  5,775  5,549

In iteration 6 the markers were mostly end-of-line keep-out (1,455 on M2)
and shorts (814 on M2, 250 on M3, 241 on M4). The 12,253 nets routed again
lie in the strip's most crowded part, the select loop's area, between wires
that the router keeps, and with nearly 5,000 markers left after seven
iterations the stage's own route would have ended at iteration 8 with
thousands of nets for the cleanup rounds. The run was stopped in iteration
7, after 3 h 58 min, and nothing of it was written, so build 10 stands as it
was.

What next
---------

Two ways remain, and neither has been run. The repairs change 573 cells,
which need only their own nets routed again, while the 1 um neighbourhood
adds every net of the cells around them, so ``SKIVE_ROUTE_REPAIR_NEAR = 0``
makes the route smaller (by how much was not counted), and a DRT-1231 on an
untouched pin is now handled by the retry. Or every signal wire can be removed and the whole top
routed again from the global router's guides, which took 2 h 42 min on build
10. The repair stage should also save its database ahead of the route, so
that a second route does not cost the hour of repairs again.

=============================== ================== ==================================
figure                          build 10           repair stage, second run
=============================== ================== ==================================
setup at SS                     -109.3 ps          +10.0 ps before the route (est.)
slew pins over at SS            248                0 before the route (est.)
cells changed                   n/a                573
detailed route                  0 markers          5,549 markers after iteration 6,
                                                   stopped
=============================== ================== ==================================

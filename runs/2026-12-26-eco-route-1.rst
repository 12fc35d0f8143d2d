ECO on the routed base, first route (build 10)
==============================================

The ECO was taken on build 10, the routed top of
``2026-12-26-top-route-8.rst``, whose RTL keeps ``older_pick`` as nets, so
that the netlist patch of ``2026-12-26-eco-patch-3.rst`` applies to it.

Patch and placement
-------------------

``make eco-patch`` read build 10's final netlist, repair and hold buffers
included, and found the same change as on the scratch top::

   re-driven u_select.older_pick[1]: _09832_
   patch: 17 cells added (3 flops, 13 logic, 1 inverters), 0 removed
   self-check seed 101: 10211 compare points, 0 differ, 0 missing, 0 extra, 0 undriven; base and new differ on 304 points in 1780 of 131072 patterns

Seeds 102 to 104 also found 0 of 10,211 points differing, and the wrong
points file of the fault case differed on 309 to 315 points and was
rejected. ``eco/eco_apply.tcl`` placed the 17 cells in the room beside the
grant logic (226.9 to 238.9 um by 44.2 to 54.2 um, 0.3 um of displacement
at most), joined the three count flops to the clock leaf
``clknet_leaf_13_core_clk_regs`` of ``u_select.grant_read_row[18]`` and
``[25]``, and passed the scan link from ``grant_read_row[25]`` to ``[22]``
through them. ``make eco-count`` on that placed database (before routing)
gave::

   cells added 17, removed 0, moved 0, resized 0: 17 of at most 300
   clock tree: 376 buffers and inverters checked, 0 changes
   ECO count failed on 301 moved cells, as it must

The count now leaves the fill cells out, as the specification's cell count
does, and prints their changes apart. The standalone placement of
``eco_apply.tcl`` had stopped in the detailed placer because the fill cells
held the room (DPL-0036), so it now takes them out first, as the route
stage does.

Route
-----

The first route removed the wires of the 28 nets with a new or moved pin and
ran the detailed router on the whole database, 12 threads. Each iteration
passes over the whole die, about 14 minutes. It stopped in its third
iteration on a net that the patch did not touch::

   [INFO DRT-0199]   Number of violations = 396.
   [INFO DRT-0199]   Number of violations = 364.
   [ERROR DRT-1231] Pin u_issue1.g_entry\[4\].bank_q\[11\]$_DFF_P_/D does not have access point

The register is 5 um from the room. A session that ran ``pin_access`` on
the same database, with the patch placed and the 28 nets unwired, found a
preferred access point on every pin, so the error comes from the router
ripping up an existing wire there, not from the pin itself. The second route
therefore also removed the wires of every net with a pin within 20 um of
the room (``ECO_REROUTE_MARGIN``), 5,460 nets, and ran again:

========== ============ ============
iteration  markers      minutes
========== ============ ============
0          18,231       20.0
1          4,197        22.6
2          3,037        13.4
3          1,450        10.3
4          911          7.6
5          664          7.6
6          495          6.1
7          334          7.3
8          277          not read
9          219          not read
10         74           not read
11         32           not read
12         14           not read
13 to 15   9            about 7 each
========== ============ ============

The route had 9 markers left after iteration 15 and was still running.

Not run
-------

The base flow's marker cleanup (``route_cleanup.tcl``) was not part of the
route stage for this run. ``eco/eco_route.tcl`` now runs it after the
detailed route, as the base flow does. The final report, the GDS, the ECO's
sign-off, its flat timing, scan shift and targets, and the hand-off views
of the ECO revision were not run.

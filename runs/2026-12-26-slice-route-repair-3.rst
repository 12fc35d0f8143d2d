vrf_slice, repair after detailed routing (third try)
====================================================

A copy of route 9's routed slice (``2026-12-26-slice-route-9.rst``) was
repaired in the flow's fill step, ahead of the filler cells, to see whether a
repair on the routed database could be a stage of the flow at both levels.
The session read the SDC, took the parasitics from a SPEF extracted in a
session of its own, ran the flow's ``repair_design`` and ``repair_timing``
(slew and capacitance margins of 20%, and no setup or hold margin, because
the flow clears those in its routing steps), legalized the new
cells with every other cell locked, removed the wires of each net with a
new, resized or moved cell, and ran ``global_route -end_incremental`` and
``detailed_route``. It ran on three threads. The script is not in the
flow.

What the router did
-------------------

With the extraction in the repair session itself, the detailed route
treated every net as unrouted and drew it again over its old wires: 870,432
markers at 30% of its first iteration and 2,206,001 at its end, and that run
was stopped. With the extraction in a session of its own, only the changed
nets were routed again::

   iteration  0      1    2    ...  7 to 23
   markers    1,833  378  319       21 falling to 2

Two spacing markers on ``g_bank[2].u_bank_pair.u_low.read_data[5]`` were
left after iteration 23. The route took 1 h 44 min, most of it in the first
iterations, which cover the whole slice.

Timing before and after
-----------------------

::

   [INFO FLW-0940] route repair, before: setup -8.9 ps, hold 3.4 ps, 1 slew and 0 capacitance violations
   [INFO FLW-0941] route repair: 25 new and 7 resized or moved cells, wires of 39 of 64 nets removed
   [INFO FLW-0940] route repair, after: setup -135.8 ps, hold -7.5 ps, 31 slew and 1 capacitance violations

The worst path after routing runs from ``writeback_data[145]`` through its
input buffer to ``u_writeback.g_bank[2].data_q[17]``. Before the repair the
input buffer ``input656`` drove a net of four loads spanning 75 um. The
repair put a new ``BUFx2`` (``wire9747``) behind it, 2 um away, which then
drove the whole 75 um net: 54.5 fF, a slew of 266.6 ps, and 357 ps in the
AND2 that it feeds. The resizer judged the new net on its own estimate,
which the routed wire did not keep.

Result
------

The third try routes the changed nets cleanly but leaves the slice 127 ps
worse than it started, so the slice keeps its route 9 database and no repair
stage on routed wires goes into the flow. The slice's writeback setup miss
stays open; its cause is the pin-to-register path, not a repair left
undone (``signoff/pending``).

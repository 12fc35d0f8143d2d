vrf_slice, second sign-off run: the narrower writeback window
=============================================================

The top's clock-tree runs (``2026-12-24-top-cts-3.rst``) missed setup by
98.3 ps at the writeback pins, because the slice had been closed against
the top's whole 470 ps budget and left nothing for the top's input buffers
and its split clock branches. The slice SDC now times the writeback pins
against 530 ps for setup and -40 ps for hold (``constraints/vrf_slice_func.sdc``
and ``vrf_slice_shift.sdc``), and ``signoff/vrf_slice.toml`` holds the SDC to
that window. Nothing else in the slice changed.

The slice was placed, given its tree and globally routed again with the new
window (global route: setup +3.7 ps after repair, 546 hold endpoints
repaired, no overflow), then detail-routed with 11 threads and taken to GDS
by the flow's final stage. Its timing views were written from the routed
database, one corner a session.

Detailed route
--------------

The route converged much faster than the first one (48 iterations,
3 h 04 min): 13 iterations, 1 h 37 min (8 h 44 min of CPU), no marker
left::

   iteration   0      1     2     3     4    5    6    7   8   9   10  11  12
   markers     18,653 8,000 8,103 1,442 566  313  154  63  18  11  3   3   0

The short on M4 beside ``g_bank[2].u_low`` of the first run is gone. Wire
length is 355,283 um (350,801 before) with 428,401 vias.

Verdict
-------

The first run of this database ended ``SIGNOFF FAIL`` on two items of the
project's own making: the shift-mode SDC still had the old window (sdc),
and the pending row of the old short had nothing left under it (routing).
Both were fixed and the run repeated with ``--record``. Its items:

================ ===================================================== ==========
check            figure                                                limit
================ ===================================================== ==========
slack            setup -31.6 ps at SS, 20 of 7,370 endpoints,           0
                 ``writeback_preg[1]`` to ``g_bank[0].data_q[21]``
slack            hold +1.4 ps                                          0
electrical       slew 464.7 ps at ``_20902_/A1``, 58 pins at SS,        320 ps
                 23 at TT, 18 at FF
clocks           clock-pin slew 67.5 ps at TT, 1 of 3,353 pins          60 ps
clocks           port skew 60.9 ps at SS, 19 of 1,406 port registers    58.8 ps
ir               1.27% on VDD at ``macro_clock_driver_2``               1%
================ ===================================================== ==========

Causes
------

* Setup. Global route estimated +3.7 ps at the writeback bank registers;
  extracted, the same paths miss by up to 31.6 ps. Nothing repairs timing
  after detailed routing.
* Slew. The worst pins hang on hold buffers (``hold8579``, a BUFx2 with
  four loads) that global-route repair put on the writeback inputs for the
  new -40 ps hold window. They were inserted after the slew repair of that
  stage and drive long wires to the bank registers. The flow's own
  extraction of the final database gives the same 58 pins and the same
  464.7 ps as sign-off.
* Port skew. The writeback registers behind the bank write gates are
  clocked up to 61 ps after the mean of the port registers; the gate adds a
  stage that the tree builder balances only coarsely.
* IR drop. As in the first run, the drop peaks at the strong buffers that
  clock the bank macros at the south edge.

A post-route repair stage (extract, repair slew, setup and hold, route only
the changed nets) was written and tried on a copy of the first routed
slice. Its extraction agreed with sign-off's, and it buffered 12 slew
misses and resized its way out of the one setup miss it saw, but the
detailed router then took up every net again on top of the old wires (1.3
million markers at 60% of its first iteration), so it was stopped and is
not in the flow. Its result was never routed or timed.

The same script then ran as the hook after detailed routing, inside the
router's own session, on a scratch route of this slice with 9 threads.
There the router kept the untouched nets: the repair buffered 15 slew
misses, resized six cells for 12 setup endpoints and added 2 hold buffers,
and the 154 changed nets routed to no marker in 12 more iterations
(35 min). Extracted again, that database still misses: setup -23.2 ps and
hold -4.2 ps on three endpoints each, and 33 slew pins (worst 530.1 ps).
The repair times its new nets with wire-load models (EST-0027), so the
buffers it adds are sized for wires they do not get. The hook stays out of
the flow until it times the changed nets from their global routes and
converges. The ECO revision needs the same in-session mechanics.


skive_vrf, route 2: routed slice views, new mesh, loop margin in repair
======================================================================

The top was built again from synthesis on the routed slice's views, with
the reworked supply mesh (``2026-12-25-top-mesh.rst``), the slice views
without a clock port driver, and two changes aimed at the select loop:

* Each queue entry forms its fill tags and banks ahead of the pick
  (``rtl/vrf_select_grant.sv``), so the pick multiplexer carries them
  straight to the fill order. The worst routed path of the first top ran
  through two AND-OR levels after the multiplexer.
* Repair aimed 80 ps above zero after the tree and after global routing
  (``SETUP_SLACK_MARGIN``). The loop has to keep 100 ps at SS after routing,
  and the first routed top read up to 95 ps worse extracted than on
  placement estimates of the same netlist (``u_tags.slot_tag[16]``: +33.5 ps
  estimated, -61.5 ps extracted).

Synthesis gave 26,737 cells (with the four slices and four macros).

Tree
----

The balance now reads the routed slice's 260.1 ps: six buffers in front of
the top's register tree, slices 2.4 ps from the top's mean at SS and
17 ps after it at FF. The repair with the 80 ps margin worked on all 1,654
endpoints under it for 47 minutes (3,831 cells resized, 3,108 of them to a
faster threshold voltage, 108 buffers) and ended at -2.4 ps on one
endpoint. Hold repair added 876 buffers and left -24.0 ps at the payload
macros' write data inputs (RSZ-0064). After the tree 18.6% of the top's
cells are SLVT.

Global route
------------

The first global route did not converge: 30 extra iterations, then a clock
net's rule dropped and 30 more, then a third round, when it was stopped. A
two-iteration probe of the same database overflowed 304 times, 296 of them
horizontal and nearly all in x = 160 to 200 um, y = 0 to 40 um, the column
of half 0's payload macros. The new grid had M6 straps over the payload
macros, where M2 and M4 are already blocked, and this placement put more
cells west of those macros than the first top's. The payload grid's M6
straps were removed (the drop probe gives the same 12.7 mV without them),
the grid of the tree database was built again from the changed script, and
the probe fell to 106. The flow's global route then converged after
26 extra iterations (11 min).

Its repair started at -183.0 ps, with 1,441 endpoints under the 80 ps
margin, nearly all in the select loop. By move 280 it was at -59.6 ps, and
from there it stayed between -58.7 and -190 ps for 70 minutes and 2,050
moves, so it was stopped. The loop's worst path on the tree database shows
why sizing runs out. It crosses the strip three times::

   u_tags.last_fill_tag      x = 208 um   (tag array, centre)
   hit compare, claim        x = 152-178  (half 0's queue)
   place10657, _31605_       x = 280      (half 1's queue)
   rebuffer, _31629_         x = 213      (select, centre)
   _33931_, _33932_          x = 178      (half 0)
   u_select.grant_read_row   x = 211      (centre)

About 300 um of wire lie on one path of some 20 gate levels. The queue
halves' registers lie at x = 137 to 201 um and 227 to 295 um (10th to 90th
percentile), the age matrix's from 141 to 269 um. Sizing cannot take that
back; the halves have to come closer to the centre, which the payload
macros 58 um either side of it hold apart.

The margin now applies after the tree only (``SKIVE_CTS_SETUP_MARGIN``),
and the global route was run again with repair to zero. The route itself
converged after 27 extra iterations (10 min). The repair found 536
endpoints below zero, started at -72.7 ps and ended after 68 minutes at
-47.5 ps, with 372 endpoints below zero (TNS -1,447 ps), 1,148 cells resized
(1,007 of them to a faster threshold voltage) and 74 buffers. Hold repair
then left -45.0 ps at the scan input of ``u_lane.g_half[0].payload_q[32]``
with no buffer inserted (RSZ-0064). The detailed route of this database
started but had not finished when this record was written.

Payload macros nearer the centre
--------------------------------

A scratch copy of the floorplan put each half's payload macros (and its
dispatch and lane pins) 30 um from the centre instead of 58 um, and was
placed from the same synthesis. Loop endpoints on placement estimates
(ideal clocks, SS, same slice views):

=============================== =========== ===========
endpoint                        58 um       30 um
=============================== =========== ===========
``u_tags.slot_tag``             -157.6 ps   -89.9 ps
``u_tags.slot_valid_q``         -121.9 ps   -65.5 ps
``u_select.grant_read_row``     -134.5 ps   -112.6 ps
``u_issue1.g_entry``            -94.9 ps    -74.9 ps
``u_issue0.entry_request``      -93.1 ps    -62.2 ps
=============================== =========== ===========

A two-iteration global route of that placement overflowed 42 times (M2 27,
M4 11, M6 4). It was not taken through the tree; it is the next attempt at
the loop, and nothing in the repository has changed for it yet.

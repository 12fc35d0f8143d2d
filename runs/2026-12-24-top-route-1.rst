skive_vrf, route 1: the payload macros turned outward
=====================================================

The top's global route after its tree overflowed (1,701 in a two-iteration
probe, ``2026-12-24-top-cts-3.rst``), and the flow's own global route was
stopped after 35 minutes. This run found the cause, changed the floorplan
and routed the top.

Where it overflowed
-------------------

The probe's congestion report, summed in 20 x 10 um bins, put nearly all
of the overflow in two columns of the strip, both horizontal (M2, M4, M6)::

   x (um)        160-200    280-300    0-20   440-460   elsewhere
   overflow      1,259      344        63     33        2

The first column holds the payload macros of half 0 and its queue above
them, the second the payload macros of half 1, and the ends the refill
stage fences. The macros of both halves are 58 um either side of the centre. The nets named most often in the report were the macros'
``read_data`` (759 times), ``dispatch_payload`` (265) and the entry clocks
of the queue.

Each half's two macros faced each other across an 8 um channel. The flow
cuts rows 5.7 um around every macro, so the channel had no rows, and about
300 macro pins (write and read data, addresses, enables and clocks of both
macros) had to leave it north or south on M3 and M5, while M2 and M4 were
blocked by the macros on both sides. Cell density in 10 um bins was
60-68% in the half-0 column and 50-57% at the centre, which did not
overflow.

Fix
---

* The macros of each half stand back to back, 2 um apart, with their pin
  edges facing out to the west and east (``flow/scripts/top_floorplan.tcl``).
  Each macro's pins then leave on M4, their own layer, into open rows.
* The platform keeps a quarter of every layer back from global routing.
  The top keeps that on M2 and M3, where pin access is, and keeps 15% on M4
  and M5 and 10% on M6 and M7, which carry long straight wires
  (``flow/scripts/top_fastroute.tcl``). M5 and M7 were 5% and 0.3% used.

Both changes were tried together with two placement densities, each through
placement and the tree with repair, on slice views taken from the slice's
global route (estimates, see below):

================ ============ ============ ========== =================
density          setup        hold         overflow   tree step
================ ============ ============ ========== =================
0.45             -0.9 ps      -4.6 ps      14         50 min
0.55             +0.1 ps      +2.0 ps      16         21 min
================ ============ ============ ========== =================

Overflow is the two-iteration probe (17 s and 25 s, against 7 min 42 s
before). The lower density spread the loop and cost it about 30 ps before
repair (-194.6 ps against -162.8 ps) and took more than twice as long to repair, and it did nothing for routing, so
the top stays at 0.55.

Global route
------------

The flow's global route ended with no overflow after nine extra
iterations. Its repair then left setup at -11.9 ps on four endpoints, all
writeback pins of ``u_slice3``, which pass straight from the top's ports to
the slice with no cell of the top between them, and met hold with the 8 ps
margin after 502 hold buffers.

The slice views used here came from the slice's global route (its register
latency 344.7 ps at SS, against 339.5 ps on the routed slice), because the
slice was being routed at the same time. The top's signoff reads the routed
slice's views.

Detailed route
--------------

The router ran with 5 threads beside the slice's route and ended after
nine iterations with no marker, in 1 h 36 min (6 h 49 min of CPU). The last
29 markers stood for three iterations at the east edge of the refill
stage-1 fence (x = 14 um), where the stage's cells meet the bus; the
stubborn-tile pass cleared them::

   iteration   0      1      2      3    4   5   6   7   8
   markers     15,056 3,305  2,638  114  45  31  29  29  0

Wire length is 572,488 um with 414,517 vias.

Sign-off
--------

The flow's final stage extracted the top and merged the routed slice's GDS
into it. The first ``signoff run signoff/skive_vrf.toml`` ended
``SIGNOFF FAIL``, but the failed items were all pending rows written before
the top was routed, under which nothing failed any more (gatesim,
structure, crossings, placement, grid, routing, antenna, power, corners,
parasitics). Those rows were removed and the run repeated with
``--record``. The items that stay open:

================ ===================================================== ==========
check            figure                                                limit
================ ===================================================== ==========
slack            setup -61.5 ps at SS, 186 of 10,350 endpoints,        0
                 ``u_issue0.entry_request[12]`` to
                 ``u_tags.slot_tag[16]`` (select loop); hold met
clocks           clock-pin slew 101.9 ps at TT, 46 of 4,312 pins        60 ps
                 (``u_age`` pair registers); port skew 86.3 ps at SS
                 at ``u_refill.out_valid``
electrical       slew 399.5 ps at ``place12285/A``, 66 pins at SS       320 ps
ir               19.99% on VDD, 17.92% on VSS, in the slices, fed at    2%
                 27 bump points a rail
macros, lvs      the routed slice's LEF has obstructions on the        none
                 implant and threshold-voltage layers that the LEF
                 the top was built with had not, so LVS does not trace
drc              M4.AUX.3 3,072, M4.S.1 5,872, M4.W.3 11,486, M4.S.2   none
                 16, M5.AUX.3 26 on 160 of 799 windows, first seen
                 at x 268 to 300 um
equiv, rtl       ``u_slice0/scan_in[1]`` differs from the synthesized   none
                 netlist; 7 registers undecided in the RTL comparison
levels           the slice's own run is OPEN
================ ===================================================== ==========

The top passed bench, coverage, mutants, gate-level simulation, crossings,
the SDC checks, placement, grid, routing and antennas (the kit has none).
Its power is 319.3 mW, with each slice counted at the 69.98 mW of its own
run (the SRAM figures are estimates from typical-only views).

Flat timing
-----------

``make flat-timing`` read both levels' final netlists and extracted
parasitics (100% of 132,574 drivers annotated) and failed in every session:

============ ============ ============
session      setup        hold
============ ============ ============
func, SS     -61.5 ps     -46.6 ps
func, FF     +226.1 ps    -18.2 ps
shift, SS    +432.3 ps    -46.6 ps
shift, FF    +733.1 ps    -18.2 ps
============ ============ ============

Setup agrees with sign-off (the same loop path). The hold misses are on
the dispatch inputs (``dispatch_src_preg[24]`` to a queue entry at SS,
``dispatch_payload[71]`` to a payload macro at FF), which sign-off of the
top alone finds met. Flat, the slice registers arrive 86 ps before the
top's at SS (515.5 ps against 601.4 ps), where the tree's balance, on the
estimated slice latency, found 6.2 ps; the mean that the port budgets count
from then moves 65 ps earlier. Why the slice latency differs flat is not
traced yet. The check's fault case did not run, because make stops at the
failing check.

Not done
--------

The top was built on the slice views of the slice's global route, so the
whole top run is to be repeated on the routed slice's views: that also
settles the LEF items and the clock balance. The supply mesh needs rework
before then: the drop at the slices shows that the path from the M9 bumps
down to the slices' M5 pins is far too resistive.

The scan-shift simulation (``make -C scripts/scanshift check
LEVEL=skive_vrf``) passed on the routed top: chains of 4,295 and 33 flops
of its own and four chains of 3,349 through the slices, each shifted
through with no wrong bit.

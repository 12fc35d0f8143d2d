vrf_slice, first full sign-off run
==================================

The 108.0 um slice was routed from its global route of the earlier record
(``2026-12-24-slice-route-3.rst``) with 12 threads, then filled, extracted
and streamed to GDS by the flow's final stage. ``signoff run
signoff/vrf_slice.toml`` then ran every check on ``6_final.odb``,
``6_final.gds`` and the synthesized netlist.

Detailed route
--------------

The router's first six iterations gave the same markers as before, so the
run repeats at a fixed thread count. It ended after 48 iterations with one
marker, in 3 h 04 min (11 h 54 min of CPU)::

   iteration   0      1      2      3     4    5    9   11  15  18  20  end
   markers     18,327 7,170  7,047  1,334 672  496  256 60  26  16  6   1

The one left is a short on M4 between ``clknet_0_core_clk`` and the bank
macro ``g_bank[2].u_low`` at (61.68, 31.69) um, which sign-off also reports.

Verdict
-------

The first run ended ``SIGNOFF FAIL``, but every failure of the slice's own
layout is one of the six items below; the others were pending rows written
before the slice was routed, under which nothing failed any more. Those
rows were removed and the run was repeated with ``--record``, which wrote
``runs/signoff.csv`` and ended::

   SIGNOFF OPEN vrf_slice (not signed off): 22 passed; open: routing, ir,
   slack, clocks, electrical

================ ===================================================== ==========
check            figure                                                limit
================ ===================================================== ==========
slack            setup -17.4 ps at SS, 5 of 7,370 endpoints,           0
                 ``writeback_preg[1]`` to ``g_bank[1].data_q[53]``
slack            hold +1.7 ps                                          0
electrical       slew 573.6 ps at ``place8395/A``, 32 pins at SS       320 ps
clocks           clock-pin slew 94.3 ps at TT, 3 of 3,353 pins         60 ps
ir               1.13% on VSS, 1.11% on VDD, at the macro clock        1%
                 drivers near the south edge
routing          1 short on M4 (above)                                 0
================ ===================================================== ==========

Checks that passed include equivalence, gate-level simulation, crossings,
LVS (metal and vias traced to the cell pins, since the kit has no LVS deck),
DRC on 36 of the die's 121 windows with 15,169 markers in the nine rules
that stock blocks break too, coverage, mutants and the SDC checks. The
signoff figures of this run: 18,217 cells, cell area 3,639.5 um2,
350,800 um of wire, 69.7 mW (the bank macros' power is an estimate, from
their typical-only views).

Notes
-----

* The slew misses are on buffers of the writeback bank select, a net with
  43 loads (``place6763`` and its neighbours); nothing repairs slew after
  detailed routing yet.
* The mutant run passed, but its note names a survivor: ``bank_next[6]``
  stuck at 1 in ``rtl/vrf_writeback.sv``, line 57. It has no better test
  yet.
* The top's clock-tree runs (``2026-12-24-top-cts-3.rst``) show that the
  writeback window this slice was closed against leaves the top nothing for
  its own clock paths, so the slice will be closed again against a
  narrower window before the top is signed off.

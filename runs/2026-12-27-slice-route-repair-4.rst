vrf_slice, repair after detailed routing (fourth try) and the bank vias
=======================================================================

Route 9 (``2026-12-26-slice-route-9.rst``) was signed off OPEN with the
writeback steering 18.3 ps short of setup and one scan input 4.6 ps over
the slew limit. The top's sign-off also found 508 M4.W.3 markers inside
the slices, in four columns over the bank macros, which the slice's own run
had not drawn (``2026-12-26-top-gds-merge.rst``). Both are taken up here on
route 9's database.

The M4.W.3 markers
------------------

A marker at (106.122, 64.896) um of the top, 96 nm long, sits on the M4
pad of a ``via4_5_216_96_2_1_250_58`` via from the slice's M5 strap down to
a bank macro's M4 supply bar. pdngen fills the whole crossing of strap and
bar with the via's M4 pad, so the pad is 216 x 96 nm, the bar's own height.
The deck's rule reads::

   M4.W.3 : M4 vertical width may not be an even integer multiple of its minimum width

and 96 nm is four times 24 nm. The macro has no layout of its own
(``GDS_ALLOW_EMPTY``), so the pad stands alone in the GDS and is flagged.
Neither ``-max_rows 1`` nor ``-fixed_vias {VIA45}`` on ``add_pdn_connect``
changed the pad, which pdngen sizes to the crossing either way (both were
tried on a scratch floorplan). The slice's PDN trim step
(``slice_pdn_trim.tcl``) now gives the via definitions that land on the
bars one cut row and no enclosure above and below it, so the pad is 216 x
24 nm and lies inside the bar (``FLW-0919``: 2 via definitions, one of
which already had that form). Route 9's database was given the same change
by a one-off script before this run, since the PDN step comes before
routing and M4 over the macros is blocked for signal routing, so no wire
depends on the pad.

The 16 M4.S.2 markers in ``u_slice2`` are another matter: a
``VIA45_1_2_58_58`` pad of the core grid's M2-to-M5 stack stands 36 nm from
the end of a signal wire on M4, where the deck asks for 40 nm and the
technology LEF, which the router follows, for less. They are not changed
here.

Repair after routing
--------------------

The slice runs the same repair stage as the top (``route_repair.tcl``,
``2026-12-27-top-route-repair.rst``), from an extraction of route 9 made in
a session of its own::

   [INFO FLW-0940] route repair, before: setup -21.1 ps, hold 3.6 ps, 1 slew and 0 capacitance violations
   [INFO RSZ-0051] Resized 13 instances: 13 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO FLW-0940] route repair, after sizing for setup: setup 10.6 ps, hold 3.6 ps, 1 slew and 0 capacitance violations
   [INFO FLW-0942] route repair, slew round 1: 1 drivers, 1 made stronger
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0940] route repair, after hold repair: setup 10.6 ps, hold 5.2 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0941] route repair: 17 changed cells, wires of 636 nets removed

Thirteen cells sized up close the writeback steering on the extraction
(-21.1 ps there, -18.3 ps in sign-off, whose port budget differs slightly).
The detailed route of the 636 nets ran on three threads beside the top's::

   iteration  0      1    2    3    4   5 to 7
   markers    7,262  831  592  168  36  22

From iteration 5 the 22 markers stood still at about 20 minutes an
iteration, with the flow's end iteration at 24, so the run was stopped in
iteration 7 and nothing of it was written. The stage now stops its own route
after eight iterations and hands the markers to the cleanup rounds
(``SKIVE_ROUTE_REPAIR_END_ITERATION``); that has not been run.

What was signed off
-------------------

With the repair's route unfinished, route 9's database was taken with the
bank via change alone: the one-off script was run on its routed and filled
database, and the final report, the GDS, the three timing views and the
GDS copy for the top's merge were made again from it. The timing views
came out byte for byte the size of route 9's. Sign-off (``signoff run
signoff/vrf_slice.toml``, 14 min 46 s) gives the result of route 9::

   SIGNOFF OPEN vrf_slice (not signed off): 26 passed; open: slack, electrical, goals

with the drop at 0.57% as before and DRC passing on its own draw of
windows. The top's GDS was merged again with this slice, and build 10's
sign-off run (``signoff run signoff/skive_vrf.toml``, 29 min) reads::

   fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' at (299.86, 96.04) in skive_vrf ...
   fail rule/M4.W.3: 26 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (299.75, 92.98) in skive_vrf ...
   SIGNOFF OPEN skive_vrf (not signed off): 24 passed; open: drc, slack, clocks, electrical, levels, goals

The 508 M4.W.3 markers over the bank macros are gone, and LVS still
passes. The 26 left lie with the 16 M4.S.2 markers in one spot of
``u_slice2`` (slice x = 61.7 to 61.8 um), on the 110 x 96 nm M4 pad of a
core-grid via stack (``VIA45_1_2_58_58``) that stands alone there. The
same via stands at every crossing of the core grid, and why only this spot
is flagged was not traced. Every other check of the top gives build 10's figures,
and with the DRC rows matching, the run's verdict is OPEN rather than FAIL.
The ECO revision on build 10, merged again the same way, reads the same
42 markers and ``SIGNOFF OPEN skive_vrf-eco (not signed off): 25 passed``
(51 min beside other runs), its gate-level tests now passing
(``2026-12-27-eco-gatesim-ring.rst``).

============================== ======================= =======================
figure                         route 9                 route 9, bank vias
============================== ======================= =======================
setup at SS                    -18.3 ps                -18.3 ps
slew pins over                 1 (324.6 ps)            1 (324.6 ps)
static drop                    0.57%                   0.57%
bank via M4 pad                216 x 96 nm             216 x 24 nm
repair, on the extraction      n/a                     +10.6 ps (est.), not routed
============================== ======================= =======================

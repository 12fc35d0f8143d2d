vrf_slice, repair after detailed routing (fifth try) and the macro-edge vias
============================================================================

Route 9 with its bank vias (``2026-12-27-slice-route-repair-4.rst``) is
signed off OPEN with the writeback steering 18.3 ps short and one scan
input 4.6 ps over the slew limit, and the top's sign-off found 26 M4.W.3
and 16 M4.S.2 markers in one spot of ``u_slice2``. This run takes both up
again.

The markers in u_slice2
-----------------------

The spot is not the core grid's, as the last record had it. It lies at
x = 61.72 to 61.83 um of the slice, the east edge of the bank macro
``g_bank[2].u_bank_pair.u_low`` (53.52 to 61.88 um). An M5 strap of the
slice's grid (61.722 to 61.938 um) crosses that edge, so pdngen joins it to
the macro's M4 supply bars with a narrower via, ``VIA45_1_2_58_58``, whose
M4 pad covers only the part of the bar under the strap: 110 x 96 nm. The
one-off change of route 9 gave one cut row only to the full-width vias
(``via4_5_216_96_2_1_250_58``), so these 44 pads kept their 96 nm (M4.W.3),
and each ends 36 nm from the wire that reaches the macro's data pin at that
edge, where the deck wants 40 (M4.S.2)::

   M4.S.2 299.864 96.024 299.864 96.048       (top; slice x = 61.834)
   M4.W.3 299.754 92.928 299.754 93.024

Every slice holds the same vias, and the top's draw of windows only met
them in ``u_slice2``. The slice's PDN trim step now removes the vias that
are narrower than the strap inside a bank macro's outline (``FLW-0919``:
"1 via definitions on the supply bars, each now of one cut row; 44 vias at
the macros' edges removed", on a scratch floorplan), since the bars stay
fed by the straps that cross them whole. Route 9's routed database got the
same change by a one-off script (44 vias removed), and its fill, final
report, GDS, timing views and merge copy were made again.

Repair after routing
--------------------

The repair stage ran on route 9's database beside the top's, on 4 threads,
with the figures of the last try (setup -21.1 to +10.6 ps, hold 5.2 ps and
no slew miss on the extraction, 17 cells changed, 636 nets routed again)::

   iteration  0      1    2    3    4   5   6   7  8
   markers    7,262  831  592  168  36  22  22  2  2

The stage's route ended after iteration 8 with 2 markers on one net, and
the cleanup rounds made it worse::

   [INFO FLW-0920] route cleanup: 2 markers on 1 signal nets
   [INFO FLW-0924] route cleanup round 1: 4 markers left on 1 signal nets
   [INFO FLW-0924] route cleanup round 2: 6 markers left on 1 signal nets

The net is ``_05721_``, from ``_38368_`` above the macro row down the
channel to ``u_writeback.g_bank[2].data_q[9]``, and neither cell was
changed; it was routed again only because it lies within 1 um of a changed
cell. Its new route turns at the macro's top east corner (61.88, 41.16 um),
where it touches the macro's M2 obstruction and stands too close to its M3
one::

   violation type: Short
     srcs: net:_05721_ inst:g_bank\[2\].u_bank_pair.u_low.u_macro
     bbox = (61.8790, 41.1480) - (61.8800, 41.1600) on Layer M2

Each round destroys and routes that net alone, along the same guide, so
each lands on the same corner. The run was stopped in round 3 after 3 h
58 min, and nothing of it was written. A blockage of that corner on M2 and
M3 for the reroute, or route 9's own wire for a net that the repair did not
touch, should clear it; neither has been tried.

What was signed off
-------------------

Route 9 with both via changes (``signoff run signoff/vrf_slice.toml``,
13 min 7 s)::

   PASS  lvs          7 of 7 items passed, 112 s
   PASS  routing      6 of 6 items passed, 673 s
   PASS  drc          3 of 3 items passed, 778 s
   PASS  ir           2 of 2 items passed, 782 s
   SIGNOFF OPEN vrf_slice (not signed off): 26 passed; open: slack, electrical, goals

Setup (-18.3 ps), hold (+3.6 ps), power (69.8 mW) and the one slew pin are
those of route 9, since only supply vias changed.

Build 10's GDS was merged again with this slice, and its sign-off
(``signoff run signoff/skive_vrf.toml``, 23 min 32 s) found no marker left
on its 160 drawn windows, where the last run had the 42::

   FAIL  drc          3 of 4 items passed, 1403 s
           fail pending/*: nothing fails under the pending row skive_vrf:drc: remove the row

so the DRC rows of both top revisions leave ``signoff/pending``. With the
row gone, the same run (38 min beside the ECO revision's) reads::

   PASS  drc          3 of 3 items passed, 2270 s
   SIGNOFF OPEN skive_vrf (not signed off): 25 passed; open: slack, clocks, electrical, levels, goals

The ECO revision on build 10, merged again the same way, gives (44 min 44 s
beside the base's run)::

   PASS  frozen       6 of 6 items passed, 193 s
   PASS  drc          3 of 3 items passed, 2673 s
   SIGNOFF OPEN skive_vrf-eco (not signed off): 26 passed; open: slack, clocks, electrical, levels, goals

The repair's route, with its timing and slew gains, is still to be
finished.

=============================== =================== =======================
figure                          route 9, bank vias  route 9, edge vias too
=============================== =================== =======================
setup at SS                     -18.3 ps            -18.3 ps
slew pins over                  1 (324.6 ps)        1 (324.6 ps)
``VIA45_1_2_58_58`` at the      44, 110 x 96 nm     0
macros' edges                   M4 pads
repair route                    stopped at 22       stopped in cleanup
                                markers             round 3 (6 markers)
=============================== =================== =======================

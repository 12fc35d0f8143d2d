Top GDS merge: one via cell drawn twice
=======================================

Build 10 of the top (``2026-12-26-top-route-8.rst``) failed sign-off's
``drc`` and ``lvs`` for one reason. Both checks stopped on the GDS's cells
before tracing, and the deck found M4 markers in rules that stock blocks
pass::

   gds/cells  1 cells differ between the GDS and the database: vrf_slice is not drawn as in its library
   rule/M4.AUX.3  2873 of 'M4 may not bend' at (190.56, 39.46) in skive_vrf ...
   rule/M4.S.1  6160 of 'Min. vertical spacing between M4 : 24nm' at (197.10, 44.76) in skive_vrf ...
   run  the connections were not traced, since the cells differ

Cause
-----

The flow's GDS merge reads the top's DEF, which makes a cell for each of the
top's vias, and then reads the slice's GDS into the same layout. A cell that
both files define is drawn there as the union of the two. The slice and the
top each define ``VIA_VIA45_1_2_58_58`` from their own DEF, with different
enclosures:

=================== ======================== ========================
via cell layer      top's definition (um)    slice's definition (um)
=================== ======================== ========================
M4                  0.104 x 0.024            0.110 x 0.096
M5                  0.120 x 0.046            0.110 x 0.046
=================== ======================== ========================

Every such via of the top was therefore drawn with a 0.110 x 0.096 um M4
pad, which breaks the M4 spacing, width and bend rules wherever the top's
V4 vias stand close (queue half 0 has the most). Every one of the slice's
was drawn 5 nm wider on M5, so the slice in the top's GDS was not the
slice's own GDS. A layer-by-layer comparison of the two ``vrf_slice`` cells
(KLayout, 44 differing shapes on M5, all at x = 61.72 um in the slice)
found nothing else, and no other cell name is shared with other shapes.

Fix
---

``flow/scripts/slice_unique_vias.py`` writes a copy of the slice's GDS in
which its 11 via cells carry the prefix ``vrf_slice_``. The top's merge reads
that copy (``ADDITIONAL_GDS``). Sign-off still compares the slice in the
top's GDS with the slice's own GDS, and the shapes are the same. Only the
GDS of build 10 was written again (``do-gds``, 18 s); the database and its
wires are unchanged.

Result
------

After the new merge the two ``vrf_slice`` cells draw the same shapes on every
layer, and the top's ``VIA_VIA45_1_2_58_58`` holds only the top's shapes.
The whole sign-off of build 10 was then run again
(``signoff run signoff/skive_vrf.toml --record``, 66 minutes at 4 cores
beside the ECO's route):

=============================== ======================= =======================
item                            first merge             new merge
=============================== ======================= =======================
lvs ``gds/cells``               fail                    pass
lvs ``run``                     not traced              pass (metal and vias
                                                        traced to the pins)
drc M4.AUX.3                    2,873                   0
drc M4.S.1                      6,160                   0
drc M4.W.3                      11,756                  508
drc M4.S.2                      22                      16
drc M5.AUX.3                    26                      0
=============================== ======================= =======================

The deck reads 160 of the die's 799 windows in both runs. Every one of the
524 markers left lies inside a slice, most of them in columns at x = 7.8,
30.2, 72.9 and 100.0 um of the slice (M4.W.3, all four slices) and 14 at
x = 61.8 um of ``u_slice2`` beside its M4 to M5 vias (M4.S.2). The M4.W.3
columns lie within the outlines of bank macros (``u_low`` of pairs 0 and 1,
``u_high`` of pairs 2 and 3, y = 7.6 to 41 um). They are in the slice's own
layout, which its own run read on 36 of its 121 windows and passed; a
second draw of 36 windows (``--seed 2``) passed too. Their cause is not
traced. Every other check gave the figures of the first run, so
``runs/signoff.csv`` did not change. The verdict is SIGNOFF FAIL only
because the pending row of LVS, which now passes, was still listed; it is
removed.

skive_vrf: the fill registers copied beside each queue half
===========================================================

The third build's worst placed loop path began at the tag array's
registers of the previous cycle's fills (``u_tags.last_fill_tag``), 24
cells and about 150 um to ``u_tags.slot_tag``
(``2026-12-25-top-route-3.rst``). Each of those registers drove the hit
compares of all 32 queue entries, 96 comparators spread over both halves.
The RTL now keeps those registers, with the registered wakeups that
invalidate them, in three copies with equal contents: one beside each queue
half and one for the tag array's own use (``rtl/vrf_tag_array.sv``). The
copies carry ``keep`` so that synthesis does not merge them, and the
floorplan check counts them (3 copies of 20 flops in the placed top). Every
port keeps its cycle behaviour, and the bench, coverage and mutants pass.

How it was judged
-----------------

Two scratch builds of the top were placed on one floorplan (the die of
465.856 x 142.56 um, with views of a placed 84.24 um slice), one with the
frozen tag array and one with the copies. Then, on each detailed placement
(``3_5_place_dp.odb``, ideal clocks, SS, placement parasitics), the same
``repair_timing -setup -setup_margin 100 -repair_tns 0`` ran to its end and
the worst slack of each group of loop endpoints was read.

Result
------

=========================== =============== =============== ============ ============
endpoints                   frozen, before  copies, before  frozen,      copies,
                            repair          repair          repaired     repaired
=========================== =============== =============== ============ ============
``u_tags.slot_tag``         -118.3          not read        +60.1        +92.6
``u_tags.slot_valid_q``     -72.8           -108.1          +58.8        +93.0
``u_select.grant_*``        -46.1           -221.8          +59.1        +85.9
``u_issue1``                -75.1           -71.5           +64.3        +85.3
``u_issue0``                -86.7           -128.3          +56.3        +80.6
=========================== =============== =============== ============ ============

Times are in ps. The repair with the frozen tag array stopped at +56.3 ps
with 604 endpoints under the 100 ps margin (3,163 cells resized, 87
buffers); with the copies it reached +80.6 ps with 126 under it (2,555
resized, 103 buffers). On the loop's own endpoints (tag array and grant
registers, without the wakeup port paths counted in the ``u_issue`` rows,
see below) the worst went from +58.8 to +85.9 ps, so the copies give the
loop about 27 ps at placement. Before any repair the copies read worse, because synthesis left
the new loop's gates at their smallest sizes (an ``AND4x1`` of 125 ps
driving 12 fF on the worst path); those figures say little about the
margin that sizing can reach, which is why the repaired figures decide.

What the ECO takes
------------------

The ECO's patched RTL (``eco/rtl.patch``) was placed on the same floorplan
as the base with the copies, this time on the 465.856 x 166.32 um die with
views of the 108.0 um slice's tree database, and the same repair toward
100 ps ran on both detailed placements:

=========================== ============ ============
endpoints                   base         ECO
=========================== ============ ============
``u_tags.slot_tag``         +91.5        +83.9
``u_tags.slot_valid_q``     +94.4        +80.4
``u_select.grant_*``        +81.9        +92.1
``u_issue1``                +79.1        +75.7
``u_issue0``                +77.7        +78.5
worst                       +77.7        +75.7
under the 100 ps margin     212          202
=========================== ============ ============

The ``u_issue`` rows include the wakeup inputs' paths into the entries'
request flags, which start at the wakeup pins (590 ps into the cycle) and
are not part of the loop; after the repair the worst path of both builds is
such a path (``wakeup_preg`` to ``entry_request``). On the loop's own
endpoints (tag array and grant registers) the base reaches +81.9 ps and the
ECO +80.4 ps, so at placement the ECO costs the loop about 1.5 ps at its
worst endpoint and up to 14 ps on the slot valid bits.

Not done
--------

Neither build was taken through the tree or routing, and the 100 ps margin
was not reached at placement even with the copies, so the loop is expected
to need more than this change. The placements used the 84.24 um slice
outline, which was given up for routing (``2026-12-25-slice-columns.rst``);
the top of the next build stands on 108.0 um slices.

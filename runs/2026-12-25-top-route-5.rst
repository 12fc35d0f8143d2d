skive_vrf, build 5: the top on the routed slice's views, to global route
========================================================================

The top was built from synthesis with the committed flow on the views of
slice route 8 (``2026-12-25-slice-route-8.rst``): its LEF from the routed
slice, and Liberty at SS, TT and FF written one corner a session, with the
slice registers' mean clock latency of 257.7, 197.3 and 163.9 ps. It ran at
3 threads beside the slice's next detailed route, and was stopped after
global routing, because the slice is to be routed again with delay cells
for hold.

Tree
----

The trunk balance put the slice registers 6.3 ps from the top's mean at SS,
with five buffers, and 18.4 ps apart at the fast corner::

   [INFO FLW-0923] clock balance: 5 buffers, slices 6.3 ps from the top's mean
   [INFO FLW-0924] clock balance at the fast corner: top registers 295.0 ps, slice registers 313.4 ps

Setup repair after the tree touched 890 endpoints at the slices' writeback
pins (``u_slice3/writeback_preg[1]`` last): those pins carry the slice's own
setup miss of 30 ps into the top. Hold repair inserted 1,228 cells and left
-5.9 ps at a payload macro's write data (``u_payload0_low`` ``wdata_in[45]``).
Each payload macro's clock driver is fed from the input of a register leaf
buffer 33 to 52 um away.

Global route
------------

No overflow (21.4% of the routing resources used). The flow's repairs fixed
94 slew violations and 236 hold endpoints. Read again on the saved routes::

   worst slack max 0.84
   worst slack min 7.41
   tns max 0.00

==================== ===========
loop endpoints       worst slack
==================== ===========
tag array            +0.8 ps
grant registers      +21.5 ps
queue half 1         +5.0 ps
queue half 0         +3.3 ps
==================== ===========

The worst path runs from a fill tag register (``u_tags.half_fill_tag[4]``)
through the hit compare, the claim, the pick multiplexer and the fill order
to ``u_tags.slot_valid_q[1]``: 24 cells, 7 of them buffers. So the loop is
where the scratch top on the slice's tree views had it (+1.6 ps,
``2026-12-25-top-route-4.rst``), now on the routed slice's views.

The database has 33,672 cells without taps and fill, 1,946 of them hold
cells (1,635 delay cells). With four slices of route 8 (24,145) the block
would have 130,252 cells, 15.3% over the specification's 113,000.

Not done: detailed route, extraction and sign-off of this build.

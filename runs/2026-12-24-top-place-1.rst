skive_vrf placement, run 1
==========================

First placement of the top with the four slices placed from the abstract of
the placed slice (``runs/2026-12-23-slice-place-1.rst``), with
``make -C flow top-place``. That target runs the flow's placement and then
its post-placement timing repair (``3_6_place_repair_timing``). Timing is
read by ``make -C flow top-report`` with placement parasitics, at the slow
corner, with the 5% derates and 35 ps of setup uncertainty from
``constraints/skive_vrf_func.sdc``. The result below is from the last clean
rebuild of both levels, on the RTL of that moment.

.. image:: 2026-12-24-top-place-1.png

Floorplan
---------

The die is 465.9 x 155.5 um. The slices stand against the north edge of the
core at x = 5.616 um and then every 116.208 um (10.208 um channels), so their
M3 and M5 pins fall on the top's tracks. The strip below them is 70.2 um
tall. Each half's payload macros face each other across an 8 um channel at
the south edge, 58 um either side of the u_slice1/u_slice2 boundary, with the
half's dispatch and lane pins above them on the south edge. Refill stage 1 is
fenced into the west 12 um of the strip and stage 2 into the east 12 um. The
4,200 operand and writeback pins sit on the north edge straight above their
slice pins, and their nets carry no buffers.

============================ ===============================================
setting                      value
============================ ===============================================
Liberty for mapping          SS (``CORNER = WC``), LVT RVT SLVT
synthesis                    flat, ``SYNTH_ARGS = -noabc``, no adder map
corners in the flow          slow, fast
``PLACE_DENSITY``            0.55, routability-driven mode off
row halo (x)                 5.7 um, so the slice channels have no rows
grid                         M1/M2 rails, M5 and M6 at 6.48 um, M7 at
                             12.96 um, M8 and M9 at 25.92 um
threads                      6
============================ ===============================================

What failed and what changed
----------------------------

The first placement stopped in legalization with ``DPL-0033``. The refill
fences ended 13 um from the die edge, off the site grid, and 96 flops
straddled them. The fence edges are now snapped to the sites. The half-density
ECO blockage also left its tap cells "not in rows" (56 of them), because the
detailed placer treats any blockage as a hole in the rows. The blockage now
holds through global placement only and is lifted by
``flow/scripts/top_detail_place.tcl``.

The second placement diverged in global placement::

   [INFO GPL-1012] Total routability artificial inflation: 10465.11 (+288.50%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The top's cells fill about 12% of the free core, so routability-driven
placement is now off for the top.

The first complete placement then showed -1,346.7 ps on the writeback inputs,
with no cell on the path::

   -1674.0   -533.0   macro clock tree delay

The slice abstract is written from the placed slice, whose clock nets are
still unbuffered (571.7 fF on ``core_clk``), and ``write_timing_model`` put
1.7 to 2.5 ns of clock-tree-path arcs into the views. With an ideal clock the
top subtracts them from every slice path. ``make -C flow slice-abstract`` now
drops these arcs (``flow/scripts/ideal_clock_views.py``), so the slice pins
are timed against the same ideal clock as the top's own registers.

With clean views the loop missed by 255.3 ps out of placement. The payload
macros then stood under the u_slice0/u_slice1 and u_slice2/u_slice3
boundaries, 116 um from the center, while the placer put the median queue
flop of each half 58 um from it. The macros and the half's pins were moved
there. Several top modules (among them ``vrf_issue_half.sv`` and
``vrf_select_grant.sv``) changed between these two runs as well, so the gain
in the table below is not due to the floorplan alone.

================================================ ============= ============ ==========
run                                              WNS           TNS          cells
================================================ ============= ============ ==========
clean views, payload at 116 um, placed           -255.3 ps     -61,554 ps   30,763
same, after the post-placement repair            +0.014 ps (1) 0            not read
payload at 58 um, later RTL, placed              -69.0 ps      -8,988 ps    29,924
same, after the post-placement repair            -3.3 ps       -21.2 ps     30,122
clean rebuild of both levels, placed             -97.1 ps      -15,209 ps   29,664
same, after the post-placement repair            -3.1 ps       -22.9 ps     29,854
================================================ ============= ============ ==========

(1) As printed by ``repair_timing`` before detailed placement. This database
was not read again with the report script.

The clean rebuild picked up further RTL changes at both levels, so its first
row cannot be compared with the run before it.

Result
------

::

   cells (no taps or fill): 29854
   taps and endcaps: 2975
   SLVT: 3382 (11.3%)
   standard-cell utilization: 11.4%
   slow corner setup:
     WNS -3.1 ps
     TNS -22.9 ps

The synthesized netlist has 24,715 standard cells (19.9% SLVT) besides the
four slices and four payload macros. The repair resized 132 cells (99 of them
to a faster threshold voltage), removed 4 buffers and added 1 for setup, and
added 192 for hold. The worst hold endpoint was a payload macro's write data
pin, fed from a dispatch input whose minimum delay is 0::

   0 |       0 |       0 |            0 |    +0.0% | -25.969 | -4205.068 | u_payload1_low.u_macro/wdata_in[35]

The placed top is inside the 5% goal (WNS no worse than -59 ps), but only
after the repair. Straight out of placement it misses by 97.1 ps.

The ECO room keeps its room: the cells standing in it cover 27% of its area,
against 40% in the 20 um just west of it.

Worst paths
-----------

Straight out of placement the worst paths are dispatch inputs into the
queue's per-entry slot flags, 14 cells behind the 530 ps input budget::

   -97.1 ps   14 cells  dispatch_egroup[0] -> u_issue0.g_entry[5].slot_q[8]$_DFF_P_/D

After the repair the worst are the same kind of input paths, from a wakeup
and from a dispatch::

   -3.1 ps   11 cells  wakeup_preg[3] -> u_issue0.entry_request[15]$_SDFF_PN0_/D
   -2.3 ps   15 cells  dispatch_egroup[0] -> u_issue0.g_entry[5].slot_q[10]$_DFF_P_/D

Between registers the loop binds. Its worst path starts at the tag array's
last fill tag, passes an XOR and OR4 tag compare and the grant decision, and
ends on a slot valid bit, 24 cells deep, of which 7 are placement buffers::

   -0.9 ps   24 cells  u_tags.last_fill_tag[9]$_DFF_P_/QN -> u_tags.slot_valid_q[14]$_SDFF_PN0_/D

In the run before the clean rebuild the loop's worst path started at
``u_ring.applied[0]`` (the applied ``ocache_enable``, which gates every cache
hit), 25 cells deep, and its first 265 ps carried the enable from the ring
node's core side, placed about 165 um west of the grant logic, to the first
OR2. Folding the enable into the registered per-entry hit flags, off the
loop, would remove that stretch.

Checks
------

``signoff run --early`` on ``3_6_place_repair_timing.odb`` passed lock,
placement (taps), sdc, constrained and exceptions, with a trial configuration
that adds ``[[timing.port]]`` entries for the ports the limits leave out
(clocks, resets and scan ports, and every port in shift mode) and gives the
slice its slow, typical and fast views. It noted that five scan outputs have
no driver yet and that the two reset pins are timed by ``set_max_delay``
alone.

Not checked: hold with a clock tree, routability (no global route was run),
the ECO room after later repairs, and any timing inside the slices, which
the top sees only through their views.

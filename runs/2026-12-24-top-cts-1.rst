skive_vrf clock tree, run 1
===========================

The top was taken through its clock tree on views of the slice written from
the slice's clock-tree stage (``SLICE_VIEW_SOURCE=4_cts``), so that it could
start while the slice routed. Those views carry the slice's own insertion
delay, 419 to 426 ps at SS (``max_clock_tree_path``). The top was placed on
the 466 x 166 um die at WNS -3.5 ps after the post-placement repair, with
29,532 cells (11.4% SLVT).

What the tree showed
--------------------

Three runs of the tree step each stopped on a fault of the flow, not of the
design:

* The first views had been written with the flow's constraints, which leave
  ``scan_en`` free with an eight-cycle exception. The slice's ``scan_en`` pin
  came out with a hold requirement of about -61 ns, and the top's hold
  repair worked on 2,601 endpoints. The views are now written from the
  sign-off constraints.
* The payload macros were fed from the root as in the slice, and so were
  clocked 400 ps ahead of a tree that is balanced to the slices' insertion
  delay: -233.6 ps of setup at ``u_payload0_high.u_macro/wen_in``. Only the
  slice now feeds its macros from the root.
* The flow's multicycle on ``scan_en`` overrode the hold false path of the
  clock crossing into the ring flops (-61 ns of hold at
  ``u_ring.announce/SE``). Limited to ``core_clk`` it left the ring flops'
  ``SE`` under the crossing's one-period bound, which missed by 1.16 ns. The
  flow now drops ``scan_en`` into ``ring_clk``. The shift mode's
  constraints then held ``scan_en`` at 1 by case analysis, so these paths
  were not timed in sign-off either; they are timed in the shift mode since
  its constraints leave ``scan_en`` free (commit of 2026-12-27, scan enable
  timed in the shift mode).

Balance
-------

A scratch tree of the same placement (no repair) shows the top balanced
against the slices as intended: the slices' clock pins at 356 to 364 ps, so
their registers at about 780 ps, and the top's registers at a mean of
752 ps at SS, reached through a chain of 17 delay buffers on the root. The
top's own tree is therefore as deep as the slices' insertion delay.

Two misses remained after the tree and its repair, in the runs that reached them:

* -106.4 ps at the slices' writeback pins (40 endpoints), on paths from the
  top's writeback ports straight into a slice. The slice alone meets the same
  470 ps budget, so the difference lies between the slice's view and the
  slice timed alone. Where exactly (the view's own derate under the top's
  5%, placement-estimated wires in the view, the reference register of the
  top's budget) was not resolved.
* Hold: 2,723 endpoints, the worst a scan input of the refill stage-2 fence
  (-223 ps at ``u_refill.out_valid/SI``). The chains now enter each fence
  as one segment from wherever the bands end, which probably joins
  registers on distant branches of the tree; this was not checked. The repair had inserted
  6,482 hold buffers and was still at -67 ps when it was stopped. A rerun
  with ``scan_en`` into ``ring_clk`` dropped started from 2,770 endpoints
  (-164.6 ps at the same pin) and was at -125.5 ps after 2,541 buffers when
  this record was written.

Not run: global and detailed routing of the top, its GDS and sign-off.

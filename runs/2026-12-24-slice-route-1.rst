vrf_slice clock tree and global route, run 1
============================================

First attempt to take the slice past placement, with 16 cache slots and the
scan chains stitched (``make -C flow slice-final``, 8 threads). It was
stopped in global routing, because it did not converge.

What happened
-------------

The slice placed at 55.3% standard-cell utilization with WNS +220.4 ps. The
tree and the repair after it (``flow/scripts/post_cts.tcl``, hold margin
15 ps) then added a large number of hold buffers::

   [INFO RSZ-0046] Found 2248 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3774 hold buffers.

Global routing ran its 30 extra iterations several times over, each time
disabling the tree's non-default rules on more clock nets, and was stopped
after 25 minutes. A separate global route of ``4_cts.odb`` with five extra
iterations and congestion allowed gave this picture::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              164323        140910           85.75%            10 /  2 / 10970
   M3              217185        195071           89.82%             2 / 14 / 4757
   M4              175793        138062           78.54%             9 /  2 / 7214
   M5              161006        115327           71.63%             2 /  9 / 1195
   Total           718307        589370           82.05%            23 / 27 / 24136

Diagnosis
---------

Most of the hold endpoints are the bank macros' inputs. The kit macros need
50 ps of hold (55 ps with the 10% derate of a typical-only view) on about 150
input pins each, and the tree builder put the eight macro clock pins on a
tree of their own, so that their clock does not arrive later than the
registers that drive them. The 3,774 buffers (about 17% more cells) went into
the channels and the crossbar area, which were already the densest parts of
the slice.

Fixes that follow
-----------------

* Cache slots from 16 to 14 (see ``2026-12-24-cache-size.rst``), which also
  brings the block nearest the planned 113,000 cells and the slice nearer its
  53% utilization.
* Hang the macro clock pins on the register tree after the tree is built,
  so that the macros see the registers' clock, and give the macro inputs
  their hold margin from the tree rather than from buffers.
* Judge the next attempt at global route before starting detailed routing.

Not run: detailed routing, extraction, sign-off timing of the routed slice.

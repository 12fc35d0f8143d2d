Operand-cache size
==================

The number of cache slots is the block's size lever: each slot adds 128 flops,
a write port and six crossbar inputs in every slice, and a tag and hit flags
at the top. We set it to come nearest the planned 113,000 cells as placed
(four slices plus the top), with 36 macros.

First counts
------------

Yosys alone (``synth -flatten``, mapped to RVT SS cells, no placement or
buffering), slice only:

============== ======== ======= ===========
slots          cells    flops   clock gates
============== ======== ======= ===========
4              7,260    1,723   12
8              10,331   2,267   16
16             15,088   3,355   24
============== ======== ======= ===========

Placed counts
-------------

From the flow with scan (``make -C flow top-place``), standard cells without
taps and fill. The 12-slot run was made in a separate checkout of the same
commit with only ``OCACHE_ENTRIES`` changed.

============== ============ ========== ================= =================
slots          slice cells  top cells  block (4 + top)   slice utilization
============== ============ ========== ================= =================
12             18,817       30,043     105,311           45.6%
14             21,103       30,500     114,912           50.8%
16             22,552       31,171     121,379           55.3%
============== ============ ========== ================= =================

Sixteen slots came out 8,379 cells over the plan and twelve 7,689 under, so
fourteen sits between them. Fourteen slots also bring the slice nearest its
53% utilization and take a sixth of the crossbar inputs off the slice that
overflowed in global routing at sixteen (``2026-12-24-slice-route-1.rst``).
``OCACHE_ENTRIES`` is therefore 14. The round-robin pointer wraps at 14, and
the bench passes all runs at that size (``uops_per_kcycle`` 1,942, against
1,944 at 16).

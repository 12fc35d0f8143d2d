Integration notes
=================

Skive-VRF is one block per core. This page is for the team that places it in
the core and the chip. The ports and their cycle behaviour are in the
interface document, and the floorplan is derived in the plan.

Outline and pins
----------------

The block is 465.9 x 155.5 um. Its pins are on the edge that faces their
partner:

=============== ======== =========================================================
edge            layers   ports
=============== ======== =========================================================
north           M3, M5   ``operand_*`` and ``writeback_*``, each above its slice
south           M3, M5   ``dispatch_*``, ``wakeup_*``, ``lane_*``, ``core_clk``,
                         ``core_rst_n``, ``scan_*``
west            M4, M6   ``refill_in_*``, ``ring_*``, ``ring_clk``, ``ring_rst_n``
east            M4, M6   ``refill_out_*``
=============== ======== =========================================================

Slice ``s`` spans x = 5.6 + 116.2 s to 111.6 + 116.2 s um, and its 774
operand and 276 writeback pins lie within that span. Signals use M2 to M7
inside the block. M8 and M9 carry the block's power mesh, and the chip feeds
it at its bumps on a 50 um grid for each rail. The block's drop analysis
places the VDD bumps at (25 + 50 i, 25 + 50 j) um from the block's origin
and the VSS bumps half a pitch off in both directions, each on a 16 um pad
over the M9 straps. A bump grid with another origin changes the drop.

Timing at the ports
-------------------

Every budget counts from the mean clock arrival at the block's registers and
assumes a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. The budgets are the
specification's:

==================== ======================================
interface            budget (delay outside the block)
==================== ======================================
dispatch in and out  530 ps
wakeup in            590 ps
operands out         470 ps
writeback in         470 ps
refill in, out       590 ps, 530 ps
ring ports           40% of the ring period (4 ns)
==================== ======================================

``core_rst_n`` and ``ring_rst_n`` are asynchronous and are synchronized
inside. ``ring_clk`` is asynchronous to ``core_clk``.

Test
----

``scan_en`` selects the shift mode, in which both clocks run at 100 MHz.
There are six chains (``scan_in[5:0]``, ``scan_out[5:0]``), listed in the
plan. Each SDFH stage inverts, so a chain of odd length returns its pattern
inverted.

What the core must keep
-----------------------

The lanes and rename keep the rules in the interface document: a writeback
exactly one cycle after its wakeup, no two wakeups of one cycle in one bank
pair, a tag written again only after its last reader is granted, and every
earlier wakeup folded into ``dispatch_src_ready``. The block flags only a
writeback collision (sticky bit on the ring). The configuration is changed
only while the queue is empty.

State of the views
------------------

No hand-off view is final yet. Both levels are placed, not routed, so there is
no GDS, SPEF, routed netlist or block timing model. The run records in
``runs/`` give the state of each level.

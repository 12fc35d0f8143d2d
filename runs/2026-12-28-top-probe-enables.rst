Top probe with a scan enable for each clock
=============================================

With one ``scan_en`` for both clocks, the top's tree repair had stopped at
-125.2 ps on the crossing into ``u_ring_reset.u_sync.stage1/SE``, and the
port reached the slices' pins 386 to 660 ps later than their constraints
assumed (``2026-12-27-slice-route-10.rst``). Each clock's scan flops now
take their own enable, ``scan_en`` for ``core_clk`` and ``scan_ring_en``
for ``ring_clk``, both timed against their clock at 40% of the shift period.
This probe checks that at the top before the slice is routed.

The top was built in a scratch folder at commit ``aa4b21f`` through global
route, at 6 threads, on the timing views of the new slice's clock-tree
database (``4_cts``, written one corner a session). Its figures are
estimates: the slice views are not the routed slice's, and the wires are
placement and global-route estimates.

Results
-------

Synthesis to global route took 1 h 41 min. The post-tree repair (setup
margin 80 ps) ended at +3.3 ps with 639 hold buffers; the global-route
repair started at -6.7 ps on the queue halves' entry gates and ended at
+0.1 ps with 69 more hold buffers. Global routing had no overflow
(683,765 um)::

   0* | ... | -6.744 | -15.3 | -33.1 | 16 | u_issue0.g_entry\[14\].u_entry_gate.u_icg/ENA
   final | ... | 0.124 | 0.0 | 0.0 | 0 | u_issue1.g_entry\[6\].slot_q\[3\]$_DFF_P_/D

Both enables were timed in the shift mode on the tree database with
placement parasitics at SS (the committed shift SDC in ``openroad``):

====================== ============ ============ ========== ======================================
enable                 setup (ps)   hold (ps)    endpoints  arrival at the slices' pins (ns)
====================== ============ ============ ========== ======================================
``scan_en``            +4,820.7     +42.4        4,436      5.01 to 5.53
``scan_ring_en``       +5,492.0     +188.0       21         4.50 to 4.71
====================== ============ ============ ========== ======================================

No path from either enable crosses clocks now, so nothing is left of the
-125.2 ps. The slices' pins see ``scan_en`` up to 1.1 ns after the 4 ns
that the top's ports are given and its mean clock arrival, and
``scan_ring_en`` up to 0.3 ns after, so the slice's shift SDC now counts on
6 ns for both (``a95ab9f``).

The probe's detailed route was started beside the slice's route with the
strips up to the macros' pin edge; it is not a result of the committed flow
and was not finished for sign-off.

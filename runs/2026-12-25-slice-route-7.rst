vrf_slice, route 7: channel-end straps and repair margins
=========================================================

The slice was rebuilt at 106.0 x 108.0 um (the locked 84.24 um does not
route, ``2026-12-25-slice-columns.rst``) with four changes against the
misses of its last sign-off (``2026-12-24-slice-signoff-2.rst``):

* eleven minimum-width M3 straps at the channel ends, placed by
  ``flow/scripts/slice_pdn.tcl`` from the macro positions where a channel
  row's rail ends more than 2 um from its net's M5 strap (the probe of
  ``2026-12-25-slice-ir-probe.rst`` gave 0.50% with twelve);
* a 30 ps setup margin for the repairs after the tree and global routing;
* 20% slew and capacitance margins for the design repairs;
* leaf clusters of at most 20 sinks within 20 um (one leaf net had reached
  67.5 ps of clock-pin slew at TT).

The flow ran with 10 and 11 threads beside other jobs.

Tree and global route
---------------------

The tree step met setup with +37.6 ps and hold with +8.0 ps, with 1,065
hold buffers (648 in route 6; the smaller clusters spread the leaves'
arrivals). Global routing converged (38 overflows after five iterations,
then 0), and its repair left +40.7 ps of setup and 129 more hold buffers,
21,699 cells in all.

A re-read of that database on its global routes gave a smaller margin and
slew misses that the repair had not seen::

   worst slack max 5.2
   worst slack min 1.6
   place8328/A                           320.0  495.7 -175.7 (VIOLATED)

33 pins are over the 320 ps limit. The worst are the high lane's writeback
data: an input buffer (``BUFx2``) at a north pin (y = 107 um) drives about
100 um of wire to the write steering of two bank pairs in the strip under
the macros (y = 4 to 6 um), about 50 fF. That steering stands in the strip
so that the channel mouths are not overfilled (``2026-12-24-slice-route-2.rst``),
so the wire is part of the floorplan, and it needs a strong driver or a
register near the pins.

Detailed route
--------------

Violations after each iteration (the router's own count):

========= ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
iteration 0      1     2     3     4     5     6     7     8     9     10
========= ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
route 6   18,327 7,170 7,047 1,334 672   496   \-    \-    \-    \-    \-
route 7   21,201 8,818 8,626 1,916 856   539   353   339   177   121   94
========= ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Iterations 11 to 20 left 47, 28, 17, 22, 14, 12, 13, 8, 8 and 8. The
eight of iteration 20 are five M3 spacing markers between signal wires and
the supply's M3 via pads in the band (x = 35.7 to 51.9 um, y = 74 to 80 um),
two M4 spacing markers at a read data pin of bank pair 1's low macro, and
one M3 short beside a slot clock gate's net::

   Metal Spacing M3 35.6970 79.6330 net:net6781 net:VDD
   Metal Spacing M4 36.0200 35.4240 inst:g_bank\[1\].u_bank_pair.u_low.u_macro net:g_bank\[1\].u_bank_pair.u_low.read_data\[43\]
   Short M3 28.2600 74.6230 net:net7975 net:clknet_0_u_operand_cache.g_slot\[4\].slot_clk

The 94 markers of iteration 10 sit almost all in one 10 x 10 um spot in
the middle of the band (x = 45 to 55 um, y = 70 to 80 um), end-of-line,
spacing and short markers on M2 to M4 around the clock nets of the slot
clock gates, which carry the tree's double-spacing rule, and the supply
net. The first iterations took 10 to 18 minutes each beside the other
jobs, the last ones two to three. The route had not ended when this was
written, so this build has no GDS, views or sign-off run yet.

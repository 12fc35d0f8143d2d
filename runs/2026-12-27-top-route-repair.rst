skive_vrf, repair after detailed routing (build 10)
===================================================

Build 10 routed with the select loop at -109.3 ps, from +0.01 ps after the
repair at global route (``2026-12-26-top-route-8.rst``). Before trying
anything new on the loop, we read where the 110 ps went, and then repaired
the routed database on its own extraction.

Where the loop lost its slack
-----------------------------

The 40 worst routed endpoints were timed again on build 10's global-route
database (``5_1_grt.odb``, the same netlist) with the global router's
parasitics, through the same pins. Every one of them passes there::

   endpoint                          routed (ps)   global route (ps)
   u_select.grant_read_row[4]        -109.3        +10.9
   u_select.grant_read_row[2]        -105.4        +11.5
   u_tags.slot_tag[94]               -98.9         +23.3
   u_tags.slot_valid_q[5]            -87.1         +33.0

On the worst path the data arrive 120.5 ps later routed (1,721.2 against
1,600.7 ps). About 63 ps of that is one net: the fill tag's buffer
``place12997`` drives 42 comparators, and its wire to ``place12996`` takes
110.7 ps routed against 62.5 ps estimated (slew 333 against 192 ps). The
rest is spread over the path's other 19 nets, each a few picoseconds slower.
Their wire capacitance is 84.6 fF estimated and 103.3 fF extracted, 22%
more, with the nets of 20 to 60 um 20 to 39% over. Over all of the top's
38,562 signal nets the extraction is only 6% over the estimate; fitted by
layer, it reads M3 20%, M6 27% and M7 25% over the platform's values and
M2 11% under. The loop's area is the most crowded part of the strip, so its
wires see more coupling than the average that the platform's values stand
for.

By start point, the worst routed paths are::

   u_tags.half_fill_tag (fill tag registers)   -109.3 ps
   u_issue1 entry fields                        -76.1 ps
   u_issue0.entry_request                       -73.8 ps
   u_tags.g_copy (fill registers' copies)       -66.8 ps
   u_tags.half_fill_slot                        -59.4 ps
   u_age rows                                    -5.7 ps

so the pick itself (``entry_request``, the age matrix) is close behind the
hit compare, and taking the compare off the loop alone would not give the
100 ps margin. The request path has an ``INVx1`` that takes 165 ps on the
pick's select net, a cell that a repair on the real wires would size up.

The same 120 ps also explains the slew misses. The 248 pins over the
limit at SS lie on 125 nets: 46 grant wires to the slices (350 um, each
driven by an ``INVx5``), 56 refill stage-1 registers (``SDFHx1``, 110 um to
their first repeater) and 18 refill repeaters (``BUFx3``, 150 to 200 um),
all sized on the estimate.

The repair stage
----------------

The flow now repairs the routed database ahead of the filler cells
(``PRE_FILLCELL_TCL``). The stage extracts the routed database in a session
of its own, with the kit's extraction rules, and reads that SPEF for both
corners; its first figures equal sign-off's for build 10 (setup
-109.3 ps, 248 slew pins). It then sizes cells up and swaps pins for setup,
with no buffering, so every net keeps its routed wire and its extraction
stays close; makes the drivers of nets over the slew limit stronger, one
size of their own kind a round; mends hold with delay cells; gives the
refill valid register its own clock branch; legalizes with every unchanged
cell locked; and removes the wires of every net of a changed cell and of the
cells within 1 um of one, for an incremental global and detailed route.

On build 10 (run at commit ``d8579b4``, repairs on 4 threads, route on 12)::

   [INFO FLW-0940] route repair, before: setup -109.3 ps, hold 2.6 ps, 248 slew and 0 capacitance violations
   [INFO RSZ-0051] Resized 421 instances: 400 up, 0 up match, 0 down, 21 VT
   [INFO RSZ-0043] Swapped pins on 108 instances.
   [INFO FLW-0940] route repair, after sizing for setup: setup 10.0 ps, hold 2.5 ps, 228 slew and 0 capacitance violations
   [INFO FLW-0940] route repair, after sizing for slew: setup 10.0 ps, hold 2.5 ps, 150 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0943] route repair: refill valid register on clknet_leaf_9_core_clk, 10 buffers, arrival 508.8 ps against 504.6 ps
   [INFO FLW-0941] route repair: 517 changed cells, wires of 11711 nets removed

So on the routed wires, sizing alone brings the loop from -109.3 to
+10.0 ps, the margin it was asked for; the repair at global route had not
seen the need. These are figures on the extraction from before the
reroute of the changed nets, not sign-off figures.

The slew rounds made 82 drivers stronger and then found no driver for the
150 pins left. The stage looked each driver up in the database by the name
that the timer gives it, and the database keeps names such as
``u_refill.stage1_data\[24\]$_DFF_P_`` with their escapes, so every
driver with a bracket in its name (the 56 refill registers among them) was
skipped. A probe on build 10 confirmed it (``findInst`` gave nothing for
``u_refill.stage1_data[475]$_DFF_P_``, the object lookup found it). The
stage now takes the driver by object. A second run of the repairs on build
10 with that change (at commit ``be062cf``, stopped on purpose before the
route) reads::

   [INFO FLW-0942] route repair, slew round 1: 124 drivers, 124 made stronger
   [INFO FLW-0942] route repair, slew round 2: 13 drivers, 13 made stronger
   [INFO FLW-0942] route repair, slew round 3: 1 drivers, 1 made stronger
   [INFO FLW-0940] route repair, after sizing for slew: setup 10.0 ps, hold 2.5 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0941] route repair: 573 changed cells, wires of 12253 nets removed

so every slew miss goes by sizing alone on the extraction, with 573 cells
changed in all.

The route did not finish::

   [INFO DRT-0199]   Number of violations = 27729.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 5603.      (iteration 1)
   [ERROR DRT-1231] Pin u_issue1.g_entry\[11\].slot_q\[2\]$_DFF_P_/D does not have access point
   Elapsed time: 1:45:28[h:]min:sec. CPU time: user 48626.78 sys 2467.69 (807%). Peak memory: 29753832KB.

This is the error that stopped the ECO's first route in its second
iteration (``2026-12-26-eco-route-1.rst``), there on a pin 5 um from the
rerouted nets; the 1 um neighbourhood was not enough. Nothing of the run
was written, so build 10 stands as it was. The stage now catches the error,
removes every signal wire and routes the whole level again from the global
router's guides, which the ECO notes found to keep slack within a few
picoseconds on a small block; its own route stops after eight iterations and
hands its markers to the cleanup rounds. Neither change has been run yet.

The repair took 45 minutes, and a first try with the repairs on 12 threads
beside the slice's route was stopped after 13 minutes with no progress
printed (the timer's parallel search was yielding in a loop; without
``-verbose`` the resizer prints nothing between its first and last line,
so that try may have been progressing). The repairs now run on four threads.

Result
------

================================= ================== ==================================
figure                            build 10           repair stage, before its reroute
================================= ================== ==================================
setup at SS                       -109.3 ps          +10.0 ps (extraction, est.)
slew pins over at SS              248                150; 0 with drivers by object
hold at FF                        +2.6 ps (flow)     +5.0 ps (extraction, est.)
cells changed                     n/a                517; 573 with drivers by object
detailed route                    0 markers          stopped in iteration 2, DRT-1231
================================= ================== ==================================

Not run: the repaired database was not routed, extracted or signed off, and
the ECO was not taken again.

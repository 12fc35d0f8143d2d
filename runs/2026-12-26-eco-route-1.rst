ECO on the routed base, first route (build 10)
==============================================

The ECO was taken on build 10, the routed top of
``2026-12-26-top-route-8.rst``, whose RTL keeps ``older_pick`` as nets, so
that the netlist patch of ``2026-12-26-eco-patch-3.rst`` applies to it.

Patch and placement
-------------------

``make eco-patch`` read build 10's final netlist, repair and hold buffers
included, and found the same change as on the scratch top::

   re-driven u_select.older_pick[1]: _09832_
   patch: 17 cells added (3 flops, 13 logic, 1 inverters), 0 removed
   self-check seed 101: 10211 compare points, 0 differ, 0 missing, 0 extra, 0 undriven; base and new differ on 304 points in 1780 of 131072 patterns

Seeds 102 to 104 also found 0 of 10,211 points differing, and the wrong
points file of the fault case differed on 309 to 315 points and was
rejected. ``eco/eco_apply.tcl`` placed the 17 cells in the room beside the
grant logic (226.9 to 238.9 um by 44.2 to 54.2 um, 0.3 um of displacement
at most), joined the three count flops to the clock leaf
``clknet_leaf_13_core_clk_regs`` of ``u_select.grant_read_row[18]`` and
``[25]``, and passed the scan link from ``grant_read_row[25]`` to ``[22]``
through them. ``make eco-count`` on that placed database (before routing)
gave::

   cells added 17, removed 0, moved 0, resized 0: 17 of at most 300
   clock tree: 376 buffers and inverters checked, 0 changes
   ECO count failed on 301 moved cells, as it must

The count now leaves the fill cells out, as the specification's cell count
does, and prints their changes apart. The standalone placement of
``eco_apply.tcl`` had stopped in the detailed placer because the fill cells
held the room (DPL-0036), so it now takes them out first, as the route
stage does.

Route
-----

The first route removed the wires of the 28 nets with a new or moved pin and
ran the detailed router on the whole database, 12 threads. Each iteration
passes over the whole die, about 14 minutes. It stopped in its third
iteration on a net that the patch did not touch::

   [INFO DRT-0199]   Number of violations = 396.
   [INFO DRT-0199]   Number of violations = 364.
   [ERROR DRT-1231] Pin u_issue1.g_entry\[4\].bank_q\[11\]$_DFF_P_/D does not have access point

The register is 5 um from the room. A session that ran ``pin_access`` on
the same database, with the patch placed and the 28 nets unwired, found a
preferred access point on every pin, so the error comes from the router
ripping up an existing wire there, not from the pin itself. The second route
therefore also removed the wires of every net with a pin within 20 um of
the room (``ECO_REROUTE_MARGIN``), 5,460 nets, and ran again:

========== ============ ============
iteration  markers      minutes
========== ============ ============
0          18,231       20.0
1          4,197        22.6
2          3,037        13.4
3          1,450        10.2
4          911          7.6
5          664          7.7
6          495          6.1
7          334          7.3
8          277          11.6
9          219          9.4
10         74           10.6
11         32           13.9
12         31           7.7
13         14           6.4
14         9            7.0
15         9            6.2
16         1            16.1
17         1            4.7
18         1            0.5
19         0            4.1
========== ============ ============

The detailed route ended with no marker after iteration 19, 3 hours 13
minutes in all, with 622,024 um of wire against 621,940 um after the first
route's iteration 0. The stage then placed the fill cells again and wrote
the database. Because ``eco_route.tcl`` was edited while this run was
reading it, the interpreter stopped on a garbled line after the database
was written (``invalid command name "eck_placement"``), so its last steps
(``global_connect``, ``check_placement``, the SDC) were run once more in a
session of their own on that database; the placement check passed. Against
the base, only fill cells differ outside the 17 new cells: 83 removed and
7 moved or replaced in the room.

Final database and sign-off
---------------------------

``do-finish do-gds`` of the flow variant ``eco`` wrote the final database,
netlist, SPEF and GDS (6 minutes). ``signoff run
signoff/skive_vrf-eco.toml --record`` then compared it with the patched
RTL and with the base (``[frozen]``, started from the base's final
database), and ``make eco-count``, ``make flat-timing-eco`` and ``make
scanshift-eco`` ran on it:

================================ =========================== ===========================
figure                           base, build 10              ECO on build 10
================================ =========================== ===========================
setup at SS (sign-off)           -109.3 ps, 322 endpoints,   -108.9 ps, 322 endpoints,
                                 17.25 ns in all             20.40 ns in all
worst setup endpoint             ``u_select.grant_read_row   ``u_tags.slot_valid_q[5]``
                                 [4]``                       (-87.2 ps in the base)
``grant_read_row[4]``            -109.3 ps                   -62.9 ps
count flops ``younger_cancels``  n/a                         -66.1, -50.6 and -31.2 ps
hold at FF (sign-off)            -1.5 ps, ``scan_in[0]``     -1.8 ps, ``scan_in[0]``
flat timing, setup at SS         -109.3 ps                   -108.9 ps
flat timing, hold at SS and FF   +9.8 and -0.4 ps            +10.0 and 0.0 ps
slew at SS and TT                248 and 22 pins over        228 and 2 pins over
equivalence                      pass (own RTL)              pass (patched RTL's netlist)
cells added, removed, moved      n/a                         17, 0, 0 (fill cells apart:
(``make eco-count``)                                         184); clock tree unchanged
scan chain 0                     4,391 flops                 4,394 flops
================================ =========================== ===========================

The patch moved the loop's worst endpoints from the grant registers to the
tag array's fill registers, which read the pick roles through the new XOR:
``slot_valid_q[5]`` and ``slot_tag[47]`` lost 21.7 and 25.9 ps. The grant
registers gained about 46 ps, which the patch cannot have given them. The
5,460 nets rerouted within 20 um of the room lie in the loop's own area,
where the base's worst path lost about 150 ps on one wire of the fill-tag
buffer tree (``2026-12-26-top-route-8.rst``); which rerouted nets gave the
gain was not traced. A reroute of the loop's area is therefore worth trying
on the base as well. With the ECO in, the loop still misses by 109 ps.

The run ended SIGNOFF FAIL, with 22 checks passed (equivalence, the RTL
check, structure, crossings, placement, macros, grid, routing, LVS, power,
drop, bench, coverage, mutants and the constraint checks among them). It
failed ``frozen`` on one item of the configuration itself: fill cells had
been listed under ``except``, and the check does not count them. With the
entry removed, ``--only frozen,goals`` passed ``frozen`` (6 of 6 items,
the three count flops as the only clock-tree changes) and read the ECO's
own goal at 17 cells added or moved. The other misses are the base's
(slack, slew, the north ports, the refill register's clock pin at
108.6 ps, the die area, and DRC: 560 M4.W.3 and 16 M4.S.2 markers on this
run's draw of windows, all inside the slices) and one of its own::

   fail final/test=ring: fails from seed2, seed3, ones: BENCH FAIL cycle 8106 model operand 1 of micro-op 3668 disagrees with the bench scoreboard
   BENCH FAIL cycle 8106 bench rule: tag 109 woken in cycle 8101 before its old reader 3668 was granted in cycle 8102

The gate-level ring test fails on both the synthesized and the final
netlist of the ECO revision from three of the four power-up states, and
passes from the fourth, while the base passes from all four and the RTL
bench passes. The bench's lane model woke a tag one cycle before the last
reader of its old value was granted, so the grant came later than the lane
model expected after a ring update. The cause, a fault of the bench's
collision case, was found later (``2026-12-27-eco-gatesim-ring.rst``).

``make targets-eco`` passes the SLVT share (17.7% at the top, 15.8% in
all), the 36 macros, the clock insertion of the top against the slices
(29.0 ps apart at SS, 21.0 ps at FF) and the summed drop (2.01% and
1.91%), and fails the slice's utilization, the cell count (127,522, 12.9%
over) and the loop (-108.9 ps), as on the base. ``make flat-timing-eco``
passes both shift sessions and the functional one at FF (hold 0.0 ps,
rounded) and fails setup at SS by 108.9 ps, as sign-off does. ``make scanshift-eco``
shifted every chain of the ECO's final netlist with no wrong bit, chain 0
now 4,394 flops long and so no longer inverting; its fault case was still
running when this was written, and the base's run of the same case failed
on its broken copy as it must.

Not run
-------

The base flow's marker cleanup (``route_cleanup.tcl``) was not part of the
route stage for this run, and was not needed. ``eco/eco_route.tcl`` now
runs it after the detailed route, as the base flow does. The ECO stage has
no timing repair: the loop's miss is far beyond what a repair of 300 cells
could take back, and none was tried.

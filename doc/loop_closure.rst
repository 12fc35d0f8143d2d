Select loop closure
===================

The select loop is the top's one-cycle path from the queue's request flops
back to the queue, the tag array and the grant registers. The plan asks for
at least 100 ps of setup slack at SS after routing, because the ECO adds
logic to it. It does not have that yet: the best routed figure is the first
top's -61.5 ps, and build 10, the first routed top with the fill registers
copied and on the routed slice's views, reads -109.3 ps although it had
+0.01 ps after the repair at global route. The ECO revision on build 10
reads -108.9 ps. Sized on build 10's extracted wires, the loop reaches
+10.0 ps before those cells' nets are routed again, and that route has not
yet finished. This page follows the loop from its structure
through the floorplan and the repairs to what is left, and is brought up to
date with each build.

Structure
---------

Each cycle starts from flops: the entries' request bits, the age matrix, and
the fills of the previous cycle. Each entry first brings its cache hit flags
up to date with those fills (a 9-bit tag compare for each source and fill),
and forms its bank claims, its self conflict and its fill tags from them.
In parallel each half picks its oldest requesting entry, and the pick
selects that entry's precomputed terms through a 16-way multiplexer. The
two picks' claims are then overlapped, the younger pick is granted or
cancelled, and the outcome picks the fill order and updates the entries,
the tag array and the grant registers.

The worst placed path of the third build (``runs/2026-12-25-top-route-3.rst``)
had 24 cells, 9 of them buffers, over about 150 um: a fill tag register,
its buffer tree to 96 comparators, the compare, the claim, the pick
multiplexer, the fill order and a fill tag register again.

What was done, and what each step gave
--------------------------------------

========================================== ================================= =========================================
change                                     figure                            run
========================================== ================================= =========================================
first build                                -61.5 ps routed                   ``runs/2026-12-24-top-route-1.rst``
fill tags formed per entry ahead of the    -47.5 ps after repair at global   ``runs/2026-12-25-top-route-2.rst``
pick, 80 ps repair margin after the tree   route
payload macros 110 um out of the loop's    +18.4 ps after the tree, +0.3 ps  ``runs/2026-12-25-top-route-3.rst``
way, density 0.65, resistance-aware        after repair at global route
layer assignment
fill registers in three copies, one        +85.9 ps against +58.8 ps on the  ``runs/2026-12-25-top-loop-copies.rst``
beside each queue half                     loop's endpoints after a repair
                                           toward 100 ps at placement
the same, through the tree and global      +24.8 ps after the tree, -9.1 ps  ``runs/2026-12-25-top-route-4.rst``
routing (scratch top)                      before and +1.6 ps after repair
the same, on the routed slice's views      +0.8 ps after repair at global    ``runs/2026-12-25-top-route-5.rst``
(build 5)                                  route
density 0.55, entry clock gates spread     +0.01 ps after repair at global   ``runs/2026-12-26-top-route-8.rst``
(build 10)                                 route, -109.3 ps routed
ECO patch on build 10, nets within 20 um   -108.9 ps routed; fill registers  ``runs/2026-12-26-eco-route-1.rst``
of the room rerouted                       -22 to -26 ps, grant registers
                                           +46 ps
sizing on build 10's extracted wires       +10.0 ps on the extraction        ``runs/2026-12-27-top-route-repair.rst``
(421 cells), before their reroute          (est.); the reroute stopped
the same, routed again with the 1 um       5,549 markers after iteration 6,  ``runs/2026-12-27-top-route-repair-2.rst``
neighbourhood (12,253 nets)                stopped, not timed
hit compare in the fill's own cycle        +185.0 against +149.1 ps at       ``runs/2026-12-27-loop-study.rst``
(scratch study, not in the RTL)            placement, loop-only repair
                                           toward 200 ps; 6,100 more cells
========================================== ================================= =========================================

Figures before routing come from placement or global-route parasitics and
are estimates. The slices in the builds before build 5 were views of a slice
that was not yet routed.

The ECO
-------

On the same floorplan, the patched RTL placed with +80.4 ps on the loop's
endpoints after the repair toward 100 ps, against +81.9 ps for the base, so
the rule itself costs about 1.5 ps there (``runs/2026-12-25-top-loop-copies.rst``).
The count of four is decoded from the counter's top bit, so one gate joins
the grant decision.

That first figure was the RTL resynthesized. The ECO itself is a netlist
patch on the routed base, and it needs a net that carries the pick roles
alone, so the base keeps ``older_pick`` as nets and the patch re-drives
``older_pick[1]`` through an XOR with the count's priority. On a scratch
top with the kept nets, at placement parasitics and before any repair, the
loop read +11.4 ps without the patch and -36.3 ps with it, so the patched
netlist takes about 48 ps, most of it the XOR2x1 on the roles' buffer tree
(``runs/2026-12-26-eco-patch-3.rst``). That is within the 100 ps margin,
which the loop does not have yet.

The ECO on build 10 found the same 17-cell change on the routed netlist
and was routed and signed off on it (``runs/2026-12-26-eco-route-1.rst``).
Measured there, with extracted parasitics at SS, the patch took 21.7 ps
from ``u_tags.slot_valid_q[5]`` and 25.9 ps from ``u_tags.slot_tag[47]``,
the tag array's fill registers, which read the pick roles through the new
XOR. The count flops themselves read -66.1 ps at worst. At the same time
the grant registers gained about 46 ps (``grant_read_row[4]`` from
-109.3 to -62.9 ps), because the ECO rerouted the 5,460 nets within 20 um
of its room, and that is the loop's own area. The worst figure hardly moved
(-109.3 to -108.9 ps), and the failing endpoints stayed at 322 (17.25 to
20.40 ns in all).

Where the routed loop loses its slack
-------------------------------------

Build 10's 40 worst routed endpoints all pass when the same paths are timed
on its global-route database with the router's estimates (+10.9 ps at the
worst). The worst path arrives 120.5 ps later routed: 63 ps on the fill
tag's buffer tree, whose wire to ``place12996`` takes 110.7 ps against
62.5 ps estimated, and the rest a few picoseconds on each of the other 19
nets, which carry 22% more wire capacitance extracted than estimated. Over
the whole top the extraction is only 6% over the estimate, so the platform's
layer values are about right on average and wrong in the loop's crowded
area, where the wires see more coupling. The repair at global route
therefore stopped at zero on paths that were 120 ps short.

Sized on the extracted wires, with no buffer added, the same database
reaches +10.0 ps: 421 cells sized up and 108 pin swaps, on the extraction
from before the changed nets are routed again
(``runs/2026-12-27-top-route-repair.rst``). That route stopped with
DRT-1231 in its second iteration, and a second run, past that error,
converged too slowly to finish (5,549 markers after iteration 6 against 354
in build 10's full route, ``runs/2026-12-27-top-route-repair-2.rst``), so
the figure is not yet a routed one.
It also shows what the pick costs on its own: sorted by start point, the
request flops' worst path read -73.8 ps routed against -109.3 ps for the
fill tags, and it holds an ``INVx1`` that takes 165 ps on the pick's
select net.

What is left
------------

About 11 ps of the loop go to the clock tree's skew and derate on its roughly
500 ps insertion, and the first routed top read the loop up to 95 ps worse
extracted than on placement estimates. Build 10 lost 109 ps between the
global-route repair and sign-off. Its worst routed path starts at a copy of
the fill tag register, whose buffer ``place12997`` drives 42 comparators
over 67.6 fF, and the wire from it to the next buffer of that tree alone
adds about 150 ps, with the rest of the path as before. The hit compare at the loop's start,
the pick multiplexer and the grant decision are its own depth. The next
step is to take the hit compare off the loop. A fill is always a source of
one of the two picks, so each entry's sources can be compared with the
picks' candidate tags in the pick's own cycle. A scratch study built that
with the result going straight into the entries' hit and slot flops (no
match registers), kept every bench figure, and placed the loop 36 ps better
than the committed RTL after a loop-only repair toward 200 ps (+185.0
against +149.1 ps), for about 6,100 more cells and with the dispatch inputs
as the new worst path into the entries (``runs/2026-12-27-loop-study.rst``).
That is less than the 90 ps or so the routed loop still needs after its
sizing, and the cells would break the top's cell ceiling, so the RTL is
unchanged.

The placement density is part of the same problem. At a density of 0.65
the squares that hold the two queue halves are two thirds full of cells,
and build 5's detailed route did not converge there (2,613 markers after
iteration 6, ``runs/2026-12-26-top-route-6.rst``). With the fill registers
copied, a build at 0.55 read the loop at +0.35 ps after the global-route
repair, against +0.8 ps at 0.65, with no square over 60%, so the top now
places at 0.55. The first top, also at 0.55 but without the copies, routed
clean and missed the loop by 61.5 ps. The margin for the ECO still has to
come from taking the hit compare off the loop.

The ECO's route gave a cheaper step to try first. Rerouting every net
within 20 um of its room gained the grant registers about 46 ps, so a
reroute of the loop's area on the base, by the ECO stage's own method, may
take back part of what the routed wires cost. It was not tried on the base. The repair after routing now does the
same for the nets of the cells it sizes and their neighbours; its first
run stopped on a pin without an access point, as the ECO's first route had.

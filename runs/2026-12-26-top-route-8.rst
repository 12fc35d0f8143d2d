skive_vrf, route 8: entry clock gates spread (build 10)
=======================================================

Build 7's detailed route stood still in one spot of queue half 0, where the
16 entry clock gates, the root buffers of their branches, the register
tree's leaves that feed them and its delay buffers met
(``2026-12-26-top-route-7.rst``). Build 10 is the same RTL as the
repository (the pick roles kept as nets), the same floorplan and density
(0.55) and the same tree settings, with the entry gates spread.

Why the gates were in one spot
------------------------------

Global placement did not put the gates together: in build 10's placement
entry 0's gate was at (174.5, 17.3) um and entry 3's at (173.4, 49.1) um.
The tree builder moved them. After ``clock_tree_synthesis`` all 16 gates of
half 0 lay within x = 194.5 to 198.2 um, y = 31.9 to 36.5 um, the centroid
of their registers. Each entry's 41 registers spread over the whole half
(for example x = 172 to 221 um), because the pick and the tag compare of
every entry share one body of logic, so all 16 centroids coincide.

Fix
---

``top_gate_spread.tcl`` gives the gates of each half a 4 x 4 grid over the
middle half of their registers before the tree is built, in the order of
each gate's own register centroid (``FLW-0921``). After the tree, each gate
is moved to its point with its branch's root buffer and any delay buffer
that drives only that gate (``FLW-0925``: 66 cells). The move comes before
the slices' trunk is balanced and before the repair, so both see the new
places.

::

   [INFO FLW-0921] entry gates of u_issue0: 16 points on 4 x 4 over x 185.4-211.3, y 26.6-49.0 um
   [INFO FLW-0921] entry gates of u_issue1: 16 points on 4 x 4 over x 244.3-272.7, y 15.5-41.7 um
   [INFO FLW-0925] entry gates: 66 gates and clock buffers moved to the gates' points
   [INFO FLW-0923] clock balance: 7 buffers, slices -5.7 ps from the top's mean

A first try moved the gates only before the tree; the tree builder moved
them back to the centroid, and that database was not routed.

Clock cells counted in 5 um squares of the global-route database:

=============================== ================ ================
figure                          build 7          build 10
=============================== ================ ================
fullest 5 um square, clock      20 (half 1)      16 (half 0)
cells
entry gates of half 0 within    8 x 4 um         20 x 17 um
cells                           34,357           33,981
hold cells                      1,612            1,694
global-route overflow           0                0
setup after the last repair     +0.4 ps          +0.01 ps
hold after the repair           +8.0 ps          +8.0 ps
fullest 20 um square            60%              59%
=============================== ================ ================

The fullest 5 um squares now hold the branches' quadrant leaves (for
example the leaves of quadrant 0 of ten entries of half 1, with the tree
builder's dummy loads beside them), not the gates and their root nets.

Detailed route
--------------

Run at 12 threads with a marker report after every iteration::

   iteration  0       1      2      3      4    5    6    7    8    9    10   11  12  13
   build 7    20,703  6,831  6,095  936    424  320  298  271  214  195  153  85  84  stopped
   build 10   22,593  7,683  7,958  1,757  712  410  354  248  203  192  69   33  25  25

   iteration  14  15  16  17  18  19  20  21
   build 10   1   1   1   1   1   1   1   0

After iteration 5, build 7's markers were in one 10 um square at
x = 170 to 180 um, y = 20 to 30 um (143 of 320), and the nets named most
often were the root nets of the entry gates' branches. Build 10's 410
markers lay in five 10 um squares of the two queue halves (104, 92, 81, 74
and 34), and the nets named most often were logic nets; no clock net was
among the ten most frequent. From iteration 12 on, the 25 markers left are
nearly all in x = 190 to 200 um, y = 35 to 45 um of queue half 0, on M2 and
M3 between logic nets, and one M6 spacing marker between two root nets of
half 1's gates. Iterations there took 7 to 9 minutes.

The spot cleared in iteration 14 (1 marker left) and the last marker, an M3
spacing between a logic net and a VDD rail, went in iteration 21. The
detailed route took 2 h 42 min (19 h of CPU, 28.0 GB at most) and left no
marker, so the marker reroute had nothing to do. Fill, the final report and
the GDS took 6 minutes more.

A fallback for the spot
-----------------------

In case the spot in half 0 did not clear, a scratch global route of build
10's tree database gave the global router a larger reserve over the middle
half of each half's entry registers (M2 0.5 and M3 0.4 instead of 0.25).
It ended with no overflow, setup +0.09 ps and hold +8.0 ps after its
repairs. It was not routed in detail and is not in the flow.

A net named like a port
-----------------------

The first flat timing of build 10 stopped on two partly annotated drivers,
and the first sign-off run failed ``structure`` on ``scan_out[1]``
("drivers that can fight"). The repair had buffered the output port
``scan_out[1]``, so the port moved to a new net (``\scan_out[1]4053``,
driven by ``wire4055``), while the old net, from ``u_slice3`` to
``place13147``, kept the name ``scan_out[1]``. The written Verilog then
drives the port bit from both. The final report now renames such a net
before it writes the netlist, the SPEF and the final database
(``top_final_rc.tcl``, ``FLW-0927``: one net renamed), and flat timing reads
every driver annotated.

Sign-off
--------

Build 10 is the first top routed on the routed slice's views, so its
sign-off run (recorded in ``signoff.csv``) settles several rows that were
open since the first top:

================ ============================== ==============================
check            first top                      build 10
================ ============================== ==============================
equiv, rtl       u_slice0/scan_in[1] differs,   pass
                 7 registers undecided
macros           slice LEF mismatch             pass
ir               19.99% VDD, 17.92% VSS         1.43% VDD, 1.49% VSS (pass)
routing          pass                           pass
power            pass                           pass
slack            setup -61.5 ps (SS)            setup -109.3 ps (SS), 322
                                                endpoints; hold -1.5 ps (FF),
                                                one scan input
clocks           clock-pin slew 101.9 ps (TT),  clock-pin slew 108.6 ps (TT)
                 port skew 86.3 ps              on 2 refill registers; port
                                                skew passes
electrical       slew 66 pins (SS)              slew 248 pins (SS), worst
                                                435.9 ps; port_buffers on
                                                the 4,200 north ports
drc              M4 and M5 rules, from x 268    M4.AUX.3 2,873, M4.S.1 6,160,
                 um                             M4.W.3 11,756, M4.S.2 22,
                                                M5.AUX.3 26; named M4
                                                markers in queue half 0
lvs              not traced (slice mismatch)    not traced (slice drawn
                                                unlike its library)
================ ============================== ==============================

The run's verdict is SIGNOFF FAIL, and its only failed check is ``ir``,
because the pending row of the top's drop was still listed while the drop
passed. The row is removed. That run read a slice report from a run of the
slice's power and drop alone, so it counted each slice at 0 W (power
40.1 mW, drop 1.25% on VDD and 1.47% on VSS), and ``levels`` failed on it.
Once the slice's full run was done again (SIGNOFF OPEN, as route 9), power,
drop and ``levels`` were run again and recorded: each slice counts with its
69.76 mW, the block draws 319.1 mW, and the drop is 1.43% on VDD and 1.49%
on VSS, 2.01% and 1.91% with the slice's 0.57% and 0.42% (``make targets``
on that run's maps). ``levels`` stays open on the slice's own run.

The loop lost about 110 ps between the global-route repair and sign-off.
The worst path starts at a copy of the fill tag register; its buffer
``place12997`` drives 42 comparators over 67.6 fF, and the next buffer of
that tree reads 186.8 ps for itself and the wire to it. Flat timing of the
block with its four routed slices agrees (setup -109.3 ps at SS, hold
-0.4 ps at FF and +9.8 ps at SS), and puts the top's registers 28.4 ps
ahead of the slices' at SS and 20.6 ps at FF (85.9 ps on the first top).

Not run
-------

The ECO was not taken on this database. The DRC and LVS causes were not
traced, and no repair after detailed routing was run on it.

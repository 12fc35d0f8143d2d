skive_vrf clock tree, run 3: the slices on a trunk of their own
================================================================

Run 2 showed that the tree builder balances the slices and the 38 clock
gates at their pins, so the gated registers came 230 ps before the rest. In
a scratch session the slices and the payload macros were held off
``core_clk`` before the tree was built. The builder then still made a
"macro" tree of the 38 gates, but balanced it against the register tree
with 28 delay buffers, and every group landed close to the ungated mean
(placement parasitics, SS)::

   ungated registers          n = 1,481   mean 437.0 ps
   gated, per gate (36 gates) means 405.1 to 459.2 ps
   refill stage 1 / stage 2   means 458.4 / 484.6 ps

The flow now does the same (``cts_setup.tcl``) and joins the held pins after
the tree (``top_clock_trunk.tcl``):

* each payload macro moves to the nearest leaf of the ungated register
  tree (5 to 18 um away), so it is clocked with the registers around it;
* the slices get a trunk from the port: a root buffer, a buffered line to a
  branch point under each pair of slices and a buffered line to each
  slice's clock pin, with a buffer at least every 35 um;
* the slices' mean register latency is written with their timing views
  (``vrf_slice_CORNER.latency``), and buffers are added at the root of the
  early side until the slice registers and the top's registers have the
  same mean arrival at SS.

Unbuffered trunk first
----------------------

The first trunk had one buffer under each pair of slices and one under each
slice. Its 170 um runs on M5 took 175 ps at both corners, while the rest of
the tree speeds up at FF, so the slices came 113 ps late at FF after a
balance at SS, and hold at the writeback pins missed by 122.6 ps there::

   172.9  209.4 ^ slice_clock_branch_0/Y (BUFx24_ASAP7_75t_L)     (FF)
  -122.6   slack (VIOLATED)  writeback_data[31] -> u_slice0

With a buffer every 35 um (eight BUFx12f from the port to each slice) and
LVT delay buffers at the top's root, the balance holds at both corners
(clock-tree-stage slice views, before repair):

=========================== =============== ===============
                            SS              FF
=========================== =============== ===============
top registers, mean         601.6 ps        348.6 ps
slice registers, mean       605.0 ps        363.9 ps
slice clock pins            257 ps          152 ps
buffers at the top's root   11              
=========================== =============== ===============

The writeback window
--------------------

With the two sides balanced, the writeback inputs still miss in both
directions on the same pins (before repair)::

   u_slice3/writeback_preg[6]   setup  -59.4 ps (SS)
   u_slice0/writeback_preg[2]   hold   -28.2 ps (FF)
   u_slice0/writeback_data[31]  hold   -31.8 ps (FF)

No skew between the levels can mend both. The slice was closed against the
same window as the top's ports, 470 ps late and 0 ps early from the mean,
and its views use all of it: a setup arc of 257.3 ps at SS (the path from
``writeback_preg`` to the enable of a bank's writeback clock gate) and a
hold arc of 190 ps at FF (a short path into the gated bank registers,
which are clocked about 45 ps after the slice's mean). At the top the two
clock paths split at the port, so 5% OCV applies to about 600 ps on each
side, and the register that ``at_mean_arrival`` chose for the port delays
sits 33 ps after the top's mean at SS.

The slice must therefore close against a narrower window. A scratch run of
the slice with the writeback inputs at 530 ps late and -40 ps early (still
inside the specification's 470 and 0) met setup after global route (+3.7 ps
at ``u_writeback.g_bank[3].u_gate.u_icg/ENA``, from -66.3 ps before repair)
with 546 hold endpoints repaired and no overflow. It has not been routed.

Repair and global route
-----------------------

The flow's tree step with the buffered trunk (clock-tree-stage views,
placement parasitics) repaired setup from -124.1 ps on 944 endpoints to
-69.1 ps on 16, all at the writeback pins, and then inserted 4,961 hold
buffers and stopped at -8.7 ps (repair's figure, against the 8 ps margin)
on ``u_slice0/writeback_data[31]``. The bare trunk had needed 4,853.

Global routing was then started on the routed slice's views. It ran its
extra iterations for 40 minutes and was stopped. A probe on the same
database with two iterations showed where it overflows (2,378 in all, on
the horizontal layers M2, M4 and M6)::

   x 150-200 um, y 0-60 um    1,316   payload macros of half 0
   x 250-300 um, y 0-40 um      401   payload macros of half 1
   x   0-50 um,  y 0-60 um      620   refill stage 1

Those are the places of the hold buffers (2,258 of them west of x = 50 um,
about 1,000 each around the two pairs of payload macros). The refill inputs
carry no early delay (the specification's 0 ps), and the stage-1 registers
are clocked about 25 ps after the top's mean, so with OCV each of the 577
bits needs several BUFx2 of delay. The payload macros need 50 ps of hold on
every input, and their data comes straight from the dispatch ports.

The platform's ``*xp*`` pattern also bars the kit's delay cells (HB1xp67 to
HB4xp67). The top now frees them for its hold repair
(``SKIVE_HOLD_DELAY_CELLS``).

With the routed slice's views and delay cells
---------------------------------------------

The tree step was run again on the same placement, now with the routed
slice's views (mean register latency 339.5 ps at SS and 196.1 ps at FF)
and the delay cells free for hold repair:

======================= =================== ===================
                        buffers only        with delay cells
======================= =================== ===================
slice views             clock-tree stage    routed
slices from top's mean  +0.7 ps SS          -6.7 ps SS, -1.4 ps FF
setup before repair     -124.1 ps, 944      -125.8 ps, 964
setup after repair      -69.1 ps, 16        -98.3 ps, 36
hold before repair      2,067 endpoints     -109.1 ps, 1,522
hold buffers inserted   4,961               178
hold after repair       -8.7 ps             +6.5 ps
======================= =================== ===================

(Hold figures are repair's, against its 8 ps margin.) The setup misses left
are all at the writeback pins; the routed views' setup arcs are larger than
the clock-tree stage's, so the window is shorter still. The hold misses at
the same pins no longer show at this margin.

Global routing of this database still overflowed. The flow's run went
through its 30 extra iterations and began another round; it was stopped
after 35 minutes. A two-iteration probe gives 1,701 (M2 439, M4 709, M6
533), no longer at the refill inputs (54 west of x = 50 um) but around the
payload macros and the issue queue beside them::

   x 150-200 um, y 0-60 um    1,259   payload macros of half 0
   x 250-300 um, y 0-60 um      346   payload macros of half 1

The nets named most often there are the macros' read data, the dispatch
payload into them and the issue-queue entries' gated clocks. The strip's
floorplan around the payload macros (their pin edge and the room between
them and the queue) is the next thing to change; it was not tried.

vrf_slice global routing, run 2: finding the overflow
=====================================================

These are runs slice-route-4 and slice-route-5 of the run table. The slice of
runs 1 to 3 (``2026-12-24-slice-route-1.rst``) never converged in
global routing after its clock tree. Here each change was judged by a global
route of the placed slice (``3_place.odb``, no clock tree, five congestion
iterations, congestion allowed), which takes under a minute, and by the
congestion markers counted in 10 um rows and 20 um columns.

Cause
-----

The placed slice of run 1 already overflowed 10,855 times before any hold
buffer. Most of it (7,682) sat in gcells of zero capacity over the macros:
horizontal wires across the macro row, where the kit macro blocks M1 to M4
and only M5, which runs north to south, is free. The nets that crossed were
the writeback data registers, each of which fed all four bank pairs and so
had loads in four channels::

   net7558: _37173_/A1@93.6,20.8 _36867_/A1@42.1,20.8 _36659_/A1@68.0,20.8 ...

The rest was at the channels' mouths, where the read data leave and the
write data enter through the 8 um between two macros.

Changes, one at a time
----------------------

* Each bank pair gets its own write row and data register, loaded from the
  port that targets it (RTL, same cycle behaviour, bench passes).
* The 64 write mask pins of a macro hang on one tie cell instead of 64.
* Each channel is an exclusive fence holding its pair's write registers and
  the drivers of its macros' inputs, so that no other logic and no write
  register of another pair lands there.
* The write data steering (the 2:1 selection of the port) is fenced as well.
  Over the mouth alone, it filled the mouth's M3 and M5 tracks with both
  ports' data. In the strip under the channel alone, both ports' 256 bits
  came down over each pair's macros on M5 and filled it. Split, the low
  lane's half and the row stand over the mouth and the high lane's half in
  the strip.
* The strip under the macros grows from 3.24 um to 6.48 um for that half.
* The slice grows from 84.24 um to 95.04 um, because the crossbar's read data
  and the writeback data both run east to west above the macro row.

======================================================== ==== ==== ==== === ======
placed slice                                               M2   M3   M4  M5  total
======================================================== ==== ==== ==== === ======
84.24 um, writeback registered once (run 1)              4407 1202 4754 492 10,855
84.24 um, write registers per bank pair, one tie a macro 2219  513 2777 226  5,735
84.24 um, channels fenced                                1246  182 1767  54  3,249
84.24 um, steering fenced over the mouth                  935  626 1140 292  2,993
91.8 um, steering over the mouth                          231  200  386  97    914
91.8 um, steering in the strip                           1655 1404 2349 247  5,655
95.04 um, steering in the strip                          1526 1536 2233 206  5,501
91.8 um, steering split                                   519  201  716 163  1,599
95.04 um, steering split                                   93   56   89  27    265
======================================================== ==== ==== ==== === ======

The 91.8 um and 95.04 um rows with the steering over the mouth or in the
strip were placed in a scratch copy of the repository with the same scripts.
The last row is the slice that went on to the clock tree.

What it costs
-------------

The slice is 106.0 x 95.04 um and its cells fill 44.3% of the core outside
the macros (``make floorplan-check``), against the specification's 53%. The
top grows by the same 10.8 um to 465.9 x 166.3 um.

Clock tree and global route
---------------------------

The full flow from that floorplan (``make -C flow slice-final``, 12 threads)
first ran with the platform's 25% routing reserve on every layer. The tree
step needed 732 hold buffers (2,780 in run 1), and global routing ran its
congestion iterations for 36 minutes and stopped::

   Total           846553        576711           68.12%   6 /  6 / 602
   [ERROR GRT-0116] Global routing finished with congestion.

The 602 overflows sat at the channels' mouths and in the band just above
the macro row. With 20% held back on M2 and 15% on M3 to M5
(``flow/scripts/slice_fastroute.tcl``), global routing converged in six
minutes::

   M2              206892        133141           64.35%   0 /  0 /  0
   M3              279570        203882           72.93%   0 /  0 /  0
   M4              230181        125677           54.60%   0 /  0 /  0
   M5              209194         94426           45.14%   0 /  0 /  0

Its repair after global routing fixed two setup endpoints and added 104 hold
buffers; the worst hold ended at +6.9 ps, under the 8 ps margin
(RSZ-0064), on the write data registers' D pins.

Detailed route
--------------

Detailed routing converges slowly. The violations after each iteration, at
about 13 minutes an iteration::

   iteration     0       1       2       3       4       5       6       7       8       9
   violations  42,038  28,210  28,877  13,513   9,630   7,402   6,143   5,078   4,395   3,624

The markers of iteration 5 (``5_route_drc.rpt-5.rpt``) are end-of-line
keep-outs (2,781), shorts (1,842) and metal spacing (1,500), almost all in
the crossbar above the macro row (y 40 to 80 um), most between x 20 and
60 um; none is in the channels or the strip. The crossbar is therefore the
next place to relieve, with the lower reserve that global routing now uses
costing the detailed router. The run had not ended when this record was
written, so the slice has no GDS, no final netlist and no sign-off run yet.

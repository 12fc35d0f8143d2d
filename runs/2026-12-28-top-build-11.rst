skive_vrf, build 11: the top on slice route 12 (in progress)
============================================================

Build 11 is the top of this commit, built by ``make -C flow top-final`` at
12 threads from an empty build folder on slice route 12's views, with the
power-up fix of the ring's top node and both scan enables. This record
covers the stages that ran in this session.

Synthesis to global route
-------------------------

Synthesis gave 26,986 cells (27,684 um2 of cell area) and took 4 minutes;
floorplan and placement took 8 more. The tree stage took 16 minutes. Its
balance of the top's registers against the slices' added 7 buffers ahead
of the top's own registers, which ended 4.6 ps after the slices' mean at
SS::

   [INFO FLW-0922] clock balance: top registers 393.8 ps, slice registers 554.4 ps
   [INFO FLW-0922] clock balance: top registers 519.9 ps, slice registers 515.3 ps
   [INFO FLW-0923] clock balance: 7 buffers, slices -4.6 ps from the top's mean
   [INFO FLW-0924] clock balance at the fast corner: top registers 303.9 ps, slice registers 318.2 ps

Global routing had no overflow (674,067 um, 21.7% of the resources), and
its repair ended at +0.3 ps of setup (estimated) with 12 cells resized and
the hold margin of 8 ps met. A count on the global-route database, with
the test of the repair stage's leaf-buffer rule, found no register hung on a
branch net at the top.

Detailed route
--------------

The route stage runs at 12 threads. Its markers by iteration::

   iteration  0       1      2      3      4    5    6    7    8    9    10   11   12
   markers    21,530  7,478  7,038  1,654  674  445  274  257  215  105  87   37   14
   minutes    16      23     20     18     11   9    7    7    8    10   12   19   14

Iterations 13 to 23 went 14, 5, 5 and then 1 marker from iteration 16 to
the last. The marker reroute then held 2 markers on 2 signal nets through
its three rounds, and the stage wrote its database with them after 6 h 17
min. The repair stage after routing read on its extraction::

   [INFO FLW-0940] route repair, before: setup -106.0 ps, hold -1.0 ps, 259 slew and 0 capacitance violations
   [INFO FLW-0926] registers on branch nets: 0 given a leaf buffer

so the routed loop lost about 106 ps against the global-route estimate, as
on build 10.

The rest of the repair stage, the finishing
stages, sign-off and the ECO revision on this base had not run when this
record was written.

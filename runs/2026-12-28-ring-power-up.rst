Ring top: the configuration at the release after power-up
==========================================================

The core-side copy of the held configuration (``held_core`` in
``vrf_ring_top``), added so that the core takes ``held`` only at a
synchronized toggle change, had no defined value after power-up, and
neither had ``pending``. With both reset pins low from power-on, the ring
logic runs a few edges on its power-on values before its reset acts. If the
toggle powers on at 1 with ``announce`` set, its first edge flips the toggle
to 0, the core sees a change while it is in reset, copies the power-on
``held`` and sets ``pending``. The ring reset then sets ``held`` to the
defaults, but the toggle is already 0 and does not change, so at the core's
release ``applied`` takes the stale copy. The core then runs on a
configuration that no reset defined (for example ``dual_issue_enable`` at
0) until the ring reset's own update arrives, about 45 ns later.

The fix passes the ring's distributed reset through a ``vrf_sync`` into
``core_clk``. While it is seen there, the copy is loaded with the defaults,
which are also what the ring reset's update brings. ``held`` is still
sampled only at a synchronized toggle change, and a ring reset alone still
reaches ``applied`` only through its toggle.

Runs
----

``make ring-update`` gained a ``power_up`` run: both pins low from
power-on and released together about 101 ns later, with the ports checked
from the core's release to 400 ns. It runs once from a set case (``held``
100, ``toggle`` 1, ``announce`` 1, ``pending`` 1, ``held_core`` 001, the ring
logic out of reset for its first four edges) and then from 200 random
starts (``+verilator+rand+reset+2``, seeds 1 to 200, pin paths random too).

=============================== ======================== ===============
core side                       set case                 random starts
=============================== ======================== ===============
copy without the defaults       ports 100 after release  9 of 200 fail
copy with the defaults (RTL)    passes                   0 of 200 fail
=============================== ======================== ===============

The held-stability check of the bench first failed on 59 random starts,
because it also judged changes of ``applied`` before the reset had acted,
while the logic ran on power-on values. It now starts once the core pin's
low level has filled its path, which leaves the other runs as they were.
``two_updates`` and ``plain`` pass, and the older copy that applies ``held``
at the release still fails ``two_updates`` in its held-stability check.

At the top the bench, coverage and mutants pass on this RTL
(``signoff run --only lock,design,bench,coverage,mutants``, 13 of 13 bench
items), and so do ``make xcheck`` and ``make late-capture``. The new
crossing is declared as a synchronizer; sign-off's crossing check has not
yet run on a netlist that contains it.

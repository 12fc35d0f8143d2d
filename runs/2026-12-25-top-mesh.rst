skive_vrf, supply mesh rework and slice clock views
===================================================

The first routed top dropped 19.99% on VDD and 17.92% on VSS in sign-off,
against the top's share of 2%, and flat timing put the slice registers
86 ps before the top's at SS, where the top's own tree balance had found
6.2 ps. Both were traced on that routed database before the top was built
again.

Supply mesh
-----------

Sign-off feeds each rail at its bump points and solves the whole grid. A
probe script rebuilt the grid of the first routed top from a changed
``top_pdn.tcl``, gave every instance the power of that sign-off run, fed
each bump over the M9 straps under a 16 um pad, and solved VDD with the
same solver and the kit's sheet resistances. It is a diagnostic and is not
part of the repository.

Two things set the drop:

* M8 and M9 are 0.4 ohm a square. The old mesh had one 1.6 um strap of
  each rail every 25.92 um, so a bump's 17 to 22 mA ran about 13 um along a
  single strap (0.25 ohm/um) before it met the next layer.
* The solver draws a hardened block's whole current at the middle of each
  of its supply pins. Each slice's 70 mW (about 100 mA, 6 W/mm2 under its
  outline) therefore leaves the top's grid along the slice's centre line
  (y = 111.24 um), through the slice's 0.216 um M5 pins (2.1 ohm/um). The
  current file of the first probe showed the M5 pin segments next to that
  line carrying 4.5 mA each.

================================================================ =========
probe (first routed top, VDD)                                     worst
================================================================ =========
sign-off of the routed top (old mesh, one 1.6 um box a bump)      139.9 mV
M8 and M9 1.6 um every 6.48 um, M7 every 6.48 um, 16 um pads      52.2 mV
M8 and M9 1.9 um every 5.8 um                                     36.6 mV
and M6 every 2.16 um over the slices, M5 and M6 over the payload  22.0 mV
macros
and M7 every 2.16 um (VDD strap 0.13 um from the slice centre)    14.5 mV
straps of both rails 0.27 um either side of the centre line       16.2 mV
and M6 every 1.08 um over the slices                              14.2 mV
and M7 every 1.62 um                                              12.7 mV
same grid, VSS                                                    12.5 mV
without the M6 straps over the payload macros (committed grid)    12.7 mV
================================================================ =========

The first three probes set power on 28,445 of the 32,966 instances (names
with brackets did not match); the rest set all of them, which changed the
fourth row by less than 0.1 mV. Doubling the pad to 24 um took the fourth
row from 22.0 to 16.1 mV, so spreading in M8 and M9 stays a large part.

These are estimates on the old placement and power. The M6 straps over the
payload macros were dropped again because they blocked global routing
across half 0's macro column (``2026-12-25-top-route-2.rst``); the payload
macros then drop 10 mV, below the slices.

Slice clock latency in the views
--------------------------------

The slice's views are written in a session that reads the slice SDC and
then calls ``set_drive 0`` on the clock ports, to keep a port driver out
of the model. In OpenSTA ``set_drive`` does not take back a
``set_driving_cell``, so the BUFx2 of the SDC still drove the slice's first
clock buffer (a BUFx24): 57 ps at the port and 16 ps more in the buffer
from the slow slew. The slow view gave the slice registers a mean latency
of 347.1 ps; the same database timed from an undriven clock port gives
260.1 ps, which is what flat timing found (slice registers at 515.5 ps
against a slice clock pin at about 256 ps).

The slice SDC now puts its driving cell on ``[all_inputs -no_clocks]``, and
the views session reads only that SDC (the flow's copy of the old one kept
the driver). The views were written again: latency 260.1 ps at SS,
168.1 ps at FF and 201.2 ps at TT (347.1, 201.4 and 252.6 before). The
top's tree is balanced against these.

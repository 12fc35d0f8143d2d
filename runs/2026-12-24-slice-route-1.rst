vrf_slice clock tree and global route, run 1
============================================

First attempt to take the slice past placement, with 16 cache slots and the
scan chains stitched (``make -C flow slice-final``, 8 threads). It was
stopped in global routing, because it did not converge.

What happened
-------------

The slice placed at 55.3% standard-cell utilization with WNS +220.4 ps. The
tree and the repair after it (``flow/scripts/post_cts.tcl``, hold margin
15 ps) then added a large number of hold buffers::

   [INFO RSZ-0046] Found 2248 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3774 hold buffers.

Global routing ran its 30 extra iterations several times over, each time
disabling the tree's non-default rules on more clock nets, and was stopped
after 25 minutes. A separate global route of ``4_cts.odb`` with five extra
iterations and congestion allowed gave this picture::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              164323        140910           85.75%            10 /  2 / 10970
   M3              217185        195071           89.82%             2 / 14 / 4757
   M4              175793        138062           78.54%             9 /  2 / 7214
   M5              161006        115327           71.63%             2 /  9 / 1195
   Total           718307        589370           82.05%            23 / 27 / 24136

Diagnosis
---------

Most of the hold endpoints are the bank macros' inputs. The kit macros need
50 ps of hold (55 ps with the 10% derate of a typical-only view) on about 150
input pins each, and the tree builder put the eight macro clock pins on a
tree of their own, so that their clock does not arrive later than the
registers that drive them. The 3,774 buffers (about 17% more cells) went into
the channels and the crossbar area, which were already the densest parts of
the slice.

Fixes that follow
-----------------

* Cache slots from 16 to 14 (see ``2026-12-24-cache-size.rst``), which also
  brings the block nearest the planned 113,000 cells and the slice nearer its
  53% utilization.
* Hang the macro clock pins on the register tree after the tree is built,
  so that the macros see the registers' clock, and give the macro inputs
  their hold margin from the tree rather than from buffers.
* Judge the next attempt at global route before starting detailed routing.

Not run: detailed routing, extraction, sign-off timing of the routed slice.

Run 2: 14 slots, macro clocks from the root
-------------------------------------------

With 14 slots (21,103 placed cells, 50.8%) the tree step first moved the
macro clock pins three buffers down from the register tree. That was the
wrong direction: a later macro clock makes hold at its inputs worse, and the
repair stopped::

   [INFO RSZ-0032] Inserted 4738 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The macro clock pins are now held off the tree and fed from the root through
one ``BUFx12f`` after it (``flow/scripts/cts_setup.tcl``, ``post_cts.tcl``).
Hold still needed buffers on 2,335 endpoints::

   [INFO RSZ-0046] Found 2335 endpoints with hold violations.
   0 |  ... | -96.925 | -22056.604 | g_bank[0].u_bank_pair.u_low.u_macro/wdata_in[7]
   [INFO RSZ-0032] Inserted 3227 hold buffers.

and global routing again ran its extra iterations without converging, so it
was stopped. The macro write data pins still need about 97 ps more, and the
rest of the endpoints are scan inputs (SI) fed straight from the previous
flop, held to the 15 ps hold margin.

A hold report of that tree (the 122 um trial below, same scripts) showed why
the macro inputs still failed: the one root buffer drove all sixteen macro
clock pins across the slice, 418 fF with a 228 ps slew, so the macros were
clocked 230 ps late instead of early::

   418.3  227.9   32.9   61.5 ^ macro_clock_driver/Y (BUFx12f_ASAP7_75t_L)
          512.4  228.5  290.0 ^ g_bank[0].u_bank_pair.u_low.u_macro/wclk (fakeregfile_128x64)

The tree step now puts one ``BUFx12f`` beside each macro's clock pins, fed
from the first level of the tree (``clkbuf_0_core_clk``).

Run 3: one buffer per macro
---------------------------

With a buffer beside each macro, the hold repair after the tree started from
-40.1 ps (TNS -5,105 ps, against -96.9 ps and -22,057 ps in run 2), and its
worst endpoints are now the grant input registers, whose ports have a
minimum input delay of 0::

   [INFO RSZ-0046] Found 1960 endpoints with hold violations.
   0 | ... | -40.149 | -5105.319 | u_grant.read_row[23]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 2780 hold buffers.

Global routing again ran its extra iterations without converging.

Trial with 12 um pin channels
-----------------------------

In a scratch checkout, the same slice with 12 um pin channels (122 um wide)
and a 5 ps hold margin had 1,259 hold endpoints instead of 2,335, but still
3,266 hold buffers (the late macro clock above), and global routing again
did not converge. The trial is not committed.

Where the overflow is
---------------------

The congestion markers of the run-1 route, counted in 10 um rows (y) and
20 um columns (x) of the slice, sit in the macro row (y 4 to 38 um) and in the
grant strip under it, not in the crossbar above::

   y 40   55  356  366  192   24    0
   y 30  403  560  613  419  497  103
   y 20  266  275  369  161  262   85
   y 10   67  268  428  261  252   25
   y  0   27  438  375  254  197    0

Each 8 um pin channel carries about 300 macro pins, their steering logic and
now their hold buffers, on M2 to M5 only.

Next
----

* Widen the pin channels or carry the macros' data on M5 over the macro row,
  which moves the slice outline and so the top's; the outline is not frozen
  yet.
* Fix the write data hold at its cause: the write data registers and the
  macro clock are both on the register tree, so the macro needs its clock
  ahead of them by more than one root buffer gives.
* A lower hold margin on the scan inputs (the flat-timing allowance is 4 to
  6 ps, not 15).

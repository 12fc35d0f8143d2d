vrf_slice, route 8: repairs on the final global routes
======================================================

Route 7 (``2026-12-25-slice-route-7.rst``) left two things that this run
goes after: slew misses that the flow's repairs had not seen, and eight
markers on which the router's last iterations made no progress.

Slew. A re-read of route 7's global-route database found 33 pins over the
320 ps limit, the worst 495.7 ps at the far end of high-lane writeback
wires. Each of those nets runs about 100 um from a ``BUFx2`` input buffer
at a north pin to the write steering under the macros. The flow judges
slew before its timing repair at global route and not after it, and the
repair's hold buffers move cells and reroute nets. Three fixes were tried
through global routing, the first two on the same placement:

* Wires split at 50 um after the tree (``repair_design -max_wire_length``):
  1,375 nets got 1,696 buffers, 4.8% more area, most of it in the crossbar
  band. Stopped after the tree.
* Wires split at 80 um: 341 buffers, but the buffered writeback paths
  became fast enough that the hold repair at global route found 1,397
  endpoints (worst -77.3 ps at ``u_writeback.g_bank[0].data_q[78]``) and its
  incremental route stopped with GRT-0232. Dropped.
* Kept: the input buffers of port nets longer than 80 um are swapped for
  ``BUFx12f`` after the tree (156 buffers), and a last design repair runs
  on the final global routes (``flow/scripts/slice_grt_repair.tcl``),
  followed by a timing repair in the same pass.

Read on those routes, the flow's own figures at the end of global routing
were optimistic: setup +31.0 ps in the repair's log against -3.3 ps on a
fresh estimate. The final pass found 33 slew pins and 42 setup endpoints::

   [INFO RSZ-0034] Found 33 slew violations.
   [INFO RSZ-0038] Inserted 61 buffers in 33 nets.
   [INFO RSZ-0094] Found 42 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 23 hold buffers.
   _20889_/A1                            320.00  393.56  -73.56 (VIOLATED)
   worst slack max 3.78
   worst slack min -0.50

Markers. Of route 7's eight last markers five were signal wires against
the M3 pads of the supply's M2-to-M5 via stacks under the M5 straps, two
at a bank macro's read data pin and one a short beside a slot clock net.
The router now stops after iteration 24, and
``flow/scripts/slice_route_cleanup.tcl`` (after detailed routing) removes
the wires of every signal net named in a marker and routes them again, up
to three rounds. On a small test design the hook removed three nets' wires
and routed them back with no marker.

The channel-end M3 straps now end four rows above the macro row
(``flow/scripts/slice_pdn_trim.tcl``). Above it they served nothing, and
their 1,298 via pads stood in the crossbar band.

Detailed route
--------------

The router converged on its own, so the cleanup found nothing to do::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0920] route cleanup: 0 markers on 0 signal nets

========= ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
iteration 0      1     2     3     4     5     6     7     8     9     10
========= ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
route 7   21,201 8,818 8,626 1,916 856   539   353   339   177   121   94
route 8   19,377 8,565 8,290 1,125 438   176   144   96    78    78    73
========= ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Iterations 11 to 16 left 47, 47, 3, 3, 3 and 0 markers; the route took
2 h 05 min at 11 threads. The markers of the middle iterations sat in the
same spot as route 7's (x = 30 to 60 um, y = 70 to 80 um), around the root
nets of the operand registers' clock gates, which carry the tree's
double-spacing rule.

Sign-off
--------

The database was built by the flow of commit ``a818152``.
``signoff run signoff/vrf_slice.toml --record`` gave SIGNOFF OPEN, 24 checks
passed, open slack, clocks, electrical and the die-area goal. Its first run
failed only because the ``vrf_slice:ir`` row was still pending after the
drop had passed; the row was removed and the run repeated.

====================== =================================== ===================================
figure                 sign-off of 2026-12-24 (second run) route 8
====================== =================================== ===================================
setup, SS              -31.6 ps, 20 endpoints              -30.0 ps, 37 endpoints
hold, SS / TT / FF     +1.4 ps (worst)                     +26.0 / +9.7 / +1.0 ps
slew pins over         58 / 23 / 18 (SS / TT / FF)         14 / 4 / 2, worst 473.5 ps
clock-pin slew, TT     67.5 ps (limit 60)                  46.1 ps
port skew, SS          60.9 ps, 19 registers               62.6 ps, 1 register
static drop            1.27% VDD                           0.57% VDD, 0.42% VSS
DRC, LVS, routing      pass                                pass
cells                  not read                            24,145
power (workload, TT)   not read                            70.3 mW (58.5 mW of it macros)
====================== =================================== ===================================

What is left and why
--------------------

* Setup. All 37 endpoints are the writeback steering's data registers, from
  ``writeback_preg`` and ``writeback_egroup``: the pin arrives at 530 ps
  (the slice's own budget inside the top's 470 ps), and the bank decode,
  the port choice and a select fanout of 128 data bits a bank pair follow
  in the same cycle. Global routing read this path 34 ps better than
  extraction. The cause is the structure: the steering sits between the pin
  and the first register. Registering the two ports at the pins and
  steering in the following cycle keeps every port's timing (the macros are
  still written at the end of the next cycle) and has half the flops, but
  the channel fences of ``flow/scripts/slice_channels.tcl`` are built
  around the per-pair registers, so it is a floorplan change too. It is not
  made yet.
* Slew. The 14 pins are the far loads of hold buffers (``BUFx2``) that
  drive loads 25 um apart.
* Port skew. One grant register, ``u_grant.read_valid[2]``, is clocked
  62.6 ps before the mean of the port registers, 3.8 ps more than allowed.

Delay cells for hold, judged at global route
--------------------------------------------

About 1,780 of the slice's cells are hold buffers: 602 on the writeback
and grant pins, ahead of the input buffers, because the slice holds its
inputs from 40 ps before the clock, and 769 on the scan inputs. A scratch
build of the same commit with the kit's delay cells (``HB*xp67``) freed for
hold repair, as the top does, was taken through global routing at 4
threads:

======================== ============ =====================
figure, at global route  route 8      with delay cells
======================== ============ =====================
hold buffers, tree       1,327        649
hold buffers, global     418 + 23     64
hold cells in the DB     1,779        1,090 (850 delay cells)
cells                    24,145       23,381
setup, re-read           +3.8 ps      +18.3 ps
hold, re-read            -0.5 ps      +7.9 ps
slew pins over, re-read  5            0
overflow                 0            0
======================== ============ =====================

The first two rows are the repairs' own counts, the third counts the
database's cells named as hold buffers. The delay cells are now in the
slice's flow (``SKIVE_HOLD_DELAY_CELLS``).

The scratch build's detailed route (10 threads) went 17,674, 6,738, 6,548,
801, 247, 108, 61 and 18 markers in its first eight iterations, faster than
route 8, and then stayed at 4 to 8 until the stop after iteration 24. The
four left were shorts of two bank macros' read data pins on M4 against the
macros' supply and their own obstruction::

   Short M4 35.8930 27.3120 net:g_bank\[1\].u_bank_pair.u_low.read_data\[43\] net:VSS
   Short M4 61.5730 35.3760 inst:g_bank\[2\].u_bank_pair.u_low.u_macro net:g_bank\[2\].u_bank_pair.u_low.read_data\[56\]

Route 7 left a marker at the same pin of ``g_bank[1]``. The cleanup removed
the two nets' wires and routed them again, which left 6 markers; its second
round had not ended at the landing, so this build has no routed database.
Each cleanup round runs the router's full iteration count, about 20 minutes
here. Access to these two pins of the low-lane macros needs a look at the
pin shapes against the macro's M4 supply bars before the next route.

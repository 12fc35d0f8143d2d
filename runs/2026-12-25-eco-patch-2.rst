ECO netlist patch, second attempt: directed at the RTL's signals
================================================================

The first attempt (``2026-12-25-eco-patch-1.rst``) copied cones from a full
resynthesis and came to 2,270 cells. This one writes the change itself, as
cells on named RTL signals (``eco/eco_points.txt``), and lets
``eco/eco_patch.py`` find the base net of each signal: the base RTL is
synthesized by Yosys without technology mapping, so that its wire names
survive, and simulated with the same random register states, inputs and
macro outputs as the base netlist (registers matched by name, or by the
alias of a merged copy); a signal is carried by the base net whose signature
equals its own, or its complement, for two seeds. The patch is then checked
against the resynthesized patched netlist on every compare point (register
inputs, clock-gate enables, macro inputs, outputs) for four fresh seeds.

Where the change is taken
-------------------------

Most of the signals that the RTL patch changes have no base net. ABC folded
``older_pick | younger_allowed`` and the fill choice's select into the bank
reads, the releases and the fill tags, so there is no net for
``conflict_fill``, ``overlap``, ``older_pick[1]``, ``proceed`` or most of the
fill choice bits. The change is therefore taken at ``older_pick[0]``: while
the younger pick has priority on a contested bank pair the two picks swap
roles, so the patched grants, conflict fills and fill choices equal the base
logic on ``older_pick ^ (younger_first & overlap)`` at every register that
reads them (``eco/eco_points.txt`` gives the argument). The count's grant
term reads the base grant nets, which then carry the new grants.

Result on the scratch top (``2026-12-25-top-route-4.rst``, at global route)
----------------------------------------------------------------------------

==================================== ======================================
figure                               value
==================================== ======================================
cells added                          18 (3 flops, 2 inverters, 13 gates)
cells removed                        1
self-check, seeds 101 to 104         0 of 10,211 points differ; the base
                                     and the new netlist differ on 299 to
                                     308 points in 999 to 1,329 patterns
                                     of each seed, so the change is reached
written back from the ECO database,  0 of 10,211 points differ
seeds 201 to 203
``eco/eco_apply.tcl``                all 18 cells in the ECO room (0.3 um
                                     displacement at most); the flops on
                                     ``clknet_leaf_10_core_clk_regs``, the
                                     scan link ``grant_read_row[20]`` to
                                     ``[13]`` through them
``eco/eco_count.tcl``                19 of at most 300; 376 clock cells
                                     unchanged
setup, placement parasitics, SS      -382 ps (base +10.3 ps), TNS -100.8 ns
hold                                 +1.46 ps, as the base
==================================== ======================================

The patch is equivalent on random simulation but does not meet timing.
``older_pick[0]`` is an early signal (about level 12 of the loop) and feeds
35 cells ahead of the whole grant and fill order; the patch makes it depend
on ``younger_allowed``, which arrives at about 1,525 ps. Giving 25 of those
loads the early term ``older_pick[0] ^ younger_first`` and 8 the base value,
which also passed three seeds, still left -342 ps, because the two loads
that need the late term lead into the fill order, and the room's wires cost
the rest. That split is not in the tool.

The fault case ``tests/faults/eco_points_wrong.txt`` gives the younger pick
priority while its count is below four. On it the self-check found 309 to
315 of the 10,211 points differing on each of the four seeds, and
``eco_patch.py`` wrote no patch and exited 1, as it must::

   self-check seed 101: 10211 compare points, 315 differ, 0 missing, 0 extra, 0 undriven; ...
   error: the patch failed its self-check or its size limit; patch left in fault_patch.tcl.rejected

Not run: the sign-off equivalence, routing, DRC, and any run on the real
base database, which does not exist yet.

What follows
------------

A timing-clean ECO needs the late point that the plan assumed, one gate
ahead of the grant decision. The base synthesis folds it away, so either the
base keeps ``proceed`` and the fill choice's select as nets of their own
(a synthesis boundary or kept wires, which changes the base), or the patch
re-implements the two loads that need the late term from signals that do
exist, with its cells placed beside those loads rather than in the room.

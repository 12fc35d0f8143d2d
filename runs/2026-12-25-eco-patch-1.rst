ECO netlist patch, first attempt
================================

The ECO's RTL change (``eco/rtl.patch``) has to become a netlist patch of at
most 300 top cells on the routed base. No tool here computes one, so we
wrote ``eco/eco_patch.py``: it simulates the base netlist (written from the
database) and the resynthesized patched netlist with the same random
register states, inputs and macro outputs (32 rounds of 4,096 patterns,
half of them biased per register group), marks every register input,
clock-gate enable, macro input and output port whose value differs, and
copies the new netlist's fan-in cone of each such point until it reaches a
net whose signature equals a base net. ``eco/eco_apply.tcl`` sources the
patch, rebuilds the new flops as scan flops, puts them on the nearest
``u_select`` register's clock leaf, passes the nearest scan link through
them and legalizes the new cells in the ECO room with every other cell
locked. ``eco/eco_count.tcl`` counts cells added, removed, moved and
resized against the base, checks the slices and every clock buffer and
inverter, and fails above 300.

Test bed: the scratch top with the fill-register copies at global route
(``2026-12-25-top-route-4.rst``), with the patched RTL synthesized by the
top's own flow settings.

Result
------

=================================== ==========================
figure                              value
=================================== ==========================
compare points changed              315 (3 only in the new netlist)
new nets without a base match       5,661 of 32,164
cells added                         2,270 (3 flops, 2,103 copied, 164 inverters)
cells removed                       1,792
self-check, fresh seed              9 of 10,211 points differ
=================================== ==========================

The patch fails its own self-check and is more than ten times the limit,
so ``eco_patch.py`` writes no patch and exits 1. Two things cause it:

* The resynthesis restructures the whole flat netlist, not only the
  changed module. The routed base matches its own synthesis on every net,
  but 5,661 nets of the patched synthesis match nothing in the base, so the
  cones of the changed grant terms had to be copied back to the entries'
  flops (512 cells for the grant of half 1 alone).
* The change shows on few random patterns (1 to 5 of 4,096 per point), so
  a net whose function changed can match a base net by chance and be used
  as a cut point. That is where the 9 differences of the self-check come
  from.

Three rectification variants that re-drove base nets instead of copying
cones (982 to 1,736 cells added, 59 to 122 points still differing) were
tried and dropped.

The mechanics ran on the scratch database with that patch: the three new
flops went on ``clknet_leaf_10_core_clk_regs`` (the leaf of
``grant_operand_select[1]``) and the link ``grant_read_row[20]`` to
``grant_read_row[13]`` passed through them. 1,533 of the 2,270 new cells
did not fit the room, so ``eco_apply.tcl`` failed there, as it must. The
count check passed on the base against its own copy (0 of 300, 376 clock
cells checked), failed on the patched database (4,062), and failed on its
fault case (``tests/faults/eco_too_many.tcl``, 301 cells moved by one
site). Routing, timing and equivalence were not run.

What follows
------------

The second attempt (``2026-12-25-eco-patch-2.rst``) writes the change as
cells on the RTL's own signals and finds their base nets by signature, so
that nothing outside the changed terms is copied.

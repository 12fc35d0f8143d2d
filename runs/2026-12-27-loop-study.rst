skive_vrf, the fill-tag compare off the select loop (placement study)
=====================================================================

The routed select loop starts at the registers of the previous cycle's
fills. Every queue entry compares its three source tags with the two fill
tags to bring its hit flags up to date, so the loop begins with a 9-bit
compare behind a buffer tree of 96 loads a half (``doc/loop_closure.rst``).
This study moves that compare into the fill's own cycle and places the
result beside the committed RTL. The RTL in the repository is unchanged;
the study's change is kept as ``2026-12-27-loop-study.patch``.

The change
----------

A fill tag is always one of four candidates, the first and second fill tag
of each pick, which are formed per entry ahead of the pick and carried
through the pick multiplexer. The fill order already chooses among those
four with a one-hot choice. So in the fill's cycle each entry compares each
source with the four candidates, beside the contest, and the entry's own
``hit_q`` and ``slot_q`` flops then hold the flag and slot already updated
with that cycle's fills. The pick reads flops with no compare in front.

=================== ================================================================
term (per source)   formed from
=================== ================================================================
``match[c]``        candidate preg equal to the source preg, and the pick's egroup
                    equal to the entry's (one egroup compare per entry and pick)
``filled[f]``       OR over the candidates of ``fill_choice[f][c] & match[c]``, the
                    choice taken after ``fill_select``
``replaced[f]``     the fill's valid bit and the replacement pointer (a register)
                    equal to ``slot_q``
next ``hit_q``      kept unless replaced, set by either fill, cleared last by the
                    source's own wakeup match
next ``slot_q``     fill 0's slot if ``filled[0]``, else fill 1's, else ``slot_q``
=================== ================================================================

The entry allocated in the same cycle forms the same terms from the
dispatched fields, and dispatch gives a new ``new_at_fill`` from its slot
matches. ``fill_select`` is applied once, to the eight choice bits and two
valid bits, before they reach the 32 entries. A first form that made both
outcomes in every entry and selected at each flop put about 1,000 loads on
``younger_allowed`` and placed 52 ps worse than the committed RTL.

The tag array keeps only 12 flops of the previous cycle's fills for its own
stale mask, where it had three copies of 48, and synthesis merges most of
them with the grant registers.

Corner cases
------------

A wakeup of a fill's tag in the fill's own cycle names every source with
that tag, so clearing the flag last by the source's own wakeup match gives
today's result; the slot of such a source may then differ, but it is only
read with the flag set. Two fills of one tag in one cycle cannot occur,
since two reads of one tag claim one bank pair. ``new_at_fill`` relies on a
tag never standing in two valid slots; a co-simulation checked that rule in
every cycle and never saw it broken, but it is not proved. During a reset
with requests pending, the reset cycle's fills change ``slot_q`` only where
the flag is clear.

Function
--------

Run in a scratch clone with the changed RTL::

   signoff run signoff/skive_vrf.toml -j 3 --only lock,design,bench,coverage
   PASS  design       14 of 14 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 270 s
   PASS  bench        13 of 13 items passed, 270 s
   figures: ... bench_uops_per_kcycle=1942 ... bench_alternating_uops_per_kcycle=1284
   signoff run signoff/skive_vrf.toml -j 3 --only mutants
   PASS  mutants      2 of 2 items passed, 377 s

Every bench figure equals the committed RTL's. A side-by-side simulation of
the old and new loop (dispatch, queue halves, age matrix, tag array,
select) under random traffic compared the grant and lane registers,
release, the fills, the slot array and every entry's hit flags in every
cycle: three runs of 192,000 cycles gave no difference. That bench is the
study's own and is not in the repository. Gate-level tests, equivalence and
the other sign-off checks were not run.

Placement
---------

Method of ``2026-12-25-top-loop-copies.rst``: both RTLs placed on one
floorplan (465.856 x 166.32 um, views of the routed 108.0 um slice), and on
each ``3_5_place_dp.odb`` (ideal clocks, SS, placement parasitics) the same
``repair_timing -setup -setup_margin 100 -repair_tns 0`` ran to its end.
Paths from registers only; in ps:

=========================== ========== ========== ============= =============
endpoints                   committed  changed    committed,    changed,
                                                  repaired      repaired
=========================== ========== ========== ============= =============
``u_tags.slot_tag``         -45.2      +46.2      +74.5         +105.5
``u_tags.slot_valid_q``     -22.4      +99.7      +87.5         +161.6
``u_select.grant_*``        -12.8      +80.8      +100.8        +136.5
fill registers              -7.9       +125.4     +105.6        +169.7
``u_issue0``                +21.5      +8.1       +107.9        +63.1
``u_issue1``                -3.6       +9.2       +91.7         +79.3
loop, worst                 -45.2      +8.1       +74.5         +63.1
wakeup pins into entries    -81.5      -84.6      +73.5         +66.6
dispatch pins into entries  -16.1      -85.1      +84.0         +56.7
=========================== ========== ========== ============= =============

The repair stops at the path it can no longer improve, which is a wakeup
path for the committed RTL and a dispatch path (``dispatch_egroup`` to
``hit_q``) for the changed one, so the loop's rows after repair are not its
limit. With the wakeup and dispatch pins' paths set false for the
measurement alone, a repair toward 200 ps reached +149.1 ps on the
committed loop and +185.0 ps on the changed one.

============================ ========= =========
cells (no taps, no macros)   committed changed
============================ ========= =========
flops                        4,446     4,314
after synthesis              26,856    31,478
at detailed placement        31,420    37,483
============================ ========= =========

Result
------

At placement the change is worth about 53 ps on the loop before repair and
about 36 ps on what sizing reaches, less than the 90 ps or so that the
routed loop still needs after its own sizing
(``2026-12-27-top-route-repair.rst``). It costs about 6,100 cells, with the
top already at 33,981 routed cells of its 34,000, and the dispatch inputs
become the worst path into the entries. The floorplan check's count of the
fill-register copies fails on it, and the ECO's patch no longer applies
cleanly to ``vrf_select_grant.sv``. The change was not routed, and it has
had no design review, so the RTL stays as it is.

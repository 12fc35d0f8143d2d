ECO revision, gate-level ring test
==================================

The ECO revision's sign-off (``2026-12-26-eco-route-1.rst``) failed the
gate-level ring test from three of its four start states::

   BENCH FAIL cycle 8106 model operand 1 of micro-op 3668 disagrees with the bench scoreboard
   BENCH FAIL cycle 8106 bench rule: tag 109 woken in cycle 8101 before its old reader 3668 was granted in cycle 8102

Cause
-----

The failure is not in the netlists. The RTL bench of the ECO revision fails
in the same cycle when it is started the way the gate-level runs start
(``+verilator+rand+reset+2`` with seeds 2 and 3, and all ones), since those
starts also reseed the bench's own random draws. The design and the
reference model agree throughout: only the model's operand and the bench's
scoreboard differ.

A trace of register 13 (tag 109 is register 13, element group 5) showed
the sequence. The collision case in the ring test picks a register at
random and dispatches a micro-op that reads it and the register four above
it (here 9 and 13, micro-op 3668 in cycle 8099), without asking whether
rename holds them. Register 13 was free. The lane model's spare wakeup
ports write free registers to stir the cache tags, and in cycle 8101 one of
them wrote 13 while micro-op 3668 still waited for its grant. The bench's
own rule check then caught the new value ahead of its last old reader. The
base bench has the same fault; its draws with these seeds simply never
put a spare wakeup on a register that the collision case was reading.

Fix
---

A register with a reader in flight is no longer free to the bench
(``free_register`` in ``tb/skive_vrf_tb.sv``), so neither the spare wakeups
nor rename take it. The ECO's bench patch was written again against the
changed base bench and applies without offsets. Neither the design nor the
model changed.

Results
-------

=============================================== ============ ============
run                                             before       after
=============================================== ============ ============
ECO RTL bench, ``test=ring``, seeds 2, 3, ones  fail         pass
ECO ``--only bench``                            13 of 13     13 of 13
base ``--only bench``                           13 of 13     13 of 13
ECO ``--only gatesim``                          18 of 19     19 of 19
=============================================== ============ ============

The ECO's gatesim run failed only on its pending row, which is removed.
The figures of the sustained workload are unchanged (1,942 micro-ops per
1,000 cycles on both revisions). Coverage and mutants were not run again
on the changed bench.

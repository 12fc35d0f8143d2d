--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -226,6 +226,49 @@
 ``lane_valid[h]`` and the three ``operand_valid`` of that half are 0, and the
 data outputs hold their last values.
 
+Priority of the younger pick (ECO revision only)
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+This subsection applies to the ECO revision (``skive_vrf-eco``) only. The base
+revision follows the rules above without change.
+
+The two picks *contest* a bank pair when both halves pick, dual issue is
+enabled, and the two claims share a bank pair. A 3-bit count records how often
+the younger pick has been cancelled on a contested bank pair since a younger
+pick was last granted. While the count is four and dual issue is enabled, the
+younger pick takes the older pick's place in rule 3 and in the fill order of
+the operand cache, and the older pick takes the younger's:
+
+* On a contested bank pair the younger pick proceeds and the older is
+  cancelled. This holds also when the older pick conflicts with itself. It
+  then makes no conflict fill in that cycle.
+* In the fill order of the operand cache the two picks swap places within
+  each step. Conflict fills still come before the reads of granted picks,
+  and in each step the younger pick's come first.
+
+While the count is below four, or dual issue is disabled, the rules above
+apply unchanged. Rules 4 to 6 apply to the picks that proceed in either case.
+
+The count is updated at the end of every cycle:
+
+==================================================== =================
+cycle                                                count at its end
+==================================================== =================
+core reset acts                                      0
+the younger pick is granted                          0
+the younger pick is cancelled on a contested pair    one more
+any other cycle                                      unchanged
+==================================================== =================
+
+The younger pick can be cancelled on a contested bank pair only while the
+count is below four, so the count never passes four. A conflict fill of the
+younger pick leaves the count as it is, so the count stays at four until a
+younger pick is granted, and that need not be the micro-op that was
+cancelled. The count is not kept for a micro-op or a half but for whichever
+pick is the younger in each cycle. A cycle with one pick or none leaves it
+unchanged, even when that pick is granted, and so does every cycle while dual
+issue is disabled.
+
 Operand cache
 ~~~~~~~~~~~~~
 
@@ -394,6 +437,8 @@
 case                                             outcome
 ================================================ ================================================================
 two picks need the same bank pair                the older proceeds; the younger is cancelled, even for the same row
+contested bank pair with the ECO count at four   the younger proceeds and the older is cancelled (``skive_vrf-eco``)
+more than two fills in one cycle                 conflict fills, then reads, the older pick's first; the younger's first at the ECO count of four (``skive_vrf-eco``)
 a pick's own reads need two rows of a bank pair  conflict fill of the lowest such source; the pick stays queued
 two sources of one micro-op name one register    one read; both operands carry it
 wakeup in the accepting cycle of a dispatch      the source is ready at dispatch

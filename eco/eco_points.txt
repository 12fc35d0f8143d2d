# Younger-pick priority ECO in vrf_select_grant, as cells on the base
#
# A line is NET = CELL PIN=NET ... for a new cell. A NET that no line
# defines is a base RTL signal, taken from the base net that carries it, and
# ~NET is its complement. "change" re-drives the base nets of the RTL signal
# it names, and that signal read anywhere in this file is still its base
# value. "flop REGISTER" adds that register of the new netlist.
#
# The base has no net for conflict_fill, proceed or the fill choice of one
# pick alone, because synthesis folded (older_pick | younger_allowed) and the
# choice's select into the bank reads, releases and fill tags. We therefore
# take the change at older_pick. With the younger pick's priority on a
# contested pair (younger_first & overlap) the two picks swap roles, so the
# grants, conflict fills and the y = 0 choice of the patched RTL equal the
# base terms on older_pick ^ (younger_first & overlap). The y = 1 choice
# sees that swap too, but only while overlap holds, when fill_select drops
# the y = 1 outcome at every flop that reads it. Outcome y = 0 misses the
# swap only while both picks proceed, when fill_select drops it likewise.

scope u_select

# priority
# overlap has no base net, and dual_issue_enable & overlap is
# dual_issue_enable & ~younger_allowed.
younger_first = NOR2x1_ASAP7_75t_R A=~dual_issue_enable B=younger_cancels_n[2]
younger_contested = AND2x2_ASAP7_75t_R A=younger_first B=~younger_allowed
change older_pick[0] = XOR2x1_ASAP7_75t_R A=older_pick[0] B=younger_contested

# cancel count
# The flops give only QN, so the count is worked out on its complement. The
# base grant nets follow older_pick and carry the new grants. older_pick[1]
# has no base net either, but a grant of half 1 implies any_pick[1], and
# then older_pick[1] is ~older_pick[0].
younger_granted_n = AOI22x1_ASAP7_75t_R A1=granted[0] A2=~older_pick[0] B1=granted[1] B2=older_pick[0]
count_kept = AND2x2_ASAP7_75t_R A=rst_n B=younger_granted_n
cancelled_n = NAND3x1_ASAP7_75t_R A=~younger_allowed B=dual_issue_enable C=younger_cancels_n[2]
carry_n[1] = OR2x2_ASAP7_75t_R A=cancelled_n B=younger_cancels_n[0]
count_sum[0] = XOR2x1_ASAP7_75t_R A=cancelled_n B=younger_cancels_n[0]
count_sum[1] = XOR2x1_ASAP7_75t_R A=carry_n[1] B=younger_cancels_n[1]
count_sum[2] = OAI21x1_ASAP7_75t_R A1=younger_cancels_n[1] A2=carry_n[1] B=younger_cancels_n[2]
count_next[0] = AND2x2_ASAP7_75t_R A=count_kept B=count_sum[0]
count_next[1] = AND2x2_ASAP7_75t_R A=count_kept B=count_sum[1]
count_next[2] = AND2x2_ASAP7_75t_R A=count_kept B=count_sum[2]
flop younger_cancels[0] younger_cancels_n[0] = DFFHQNx1_ASAP7_75t_L D=count_next[0]
flop younger_cancels[1] younger_cancels_n[1] = DFFHQNx1_ASAP7_75t_L D=count_next[1]
flop younger_cancels[2] younger_cancels_n[2] = DFFHQNx1_ASAP7_75t_L D=count_next[2]

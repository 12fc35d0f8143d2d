Skive-VRF plan
==============

Skive-VRF is the vector register file and read-port arbiter of one core of a
64-core server processor. It holds 64 physical vector registers of 4,096 bits
for eight 64-bit lanes, selects up to two micro-ops a cycle from a 32-entry
issue queue, grants their source reads on four bank pairs or an operand cache,
and delivers the operands at the lanes four cycles after selection. It is
built in ASAP7 at 850 MHz (1.176 ns) as a top level, ``skive_vrf``, with four
hardened copies of ``vrf_slice`` (``u_slice0`` to ``u_slice3``, west to east)
and 36 SRAM macros. The ports and their cycle behaviour are in the interface
document; this page says how the block produces them.

Register file organization
--------------------------

A micro-op works on one element group of 512 bits, 128 bits in each slice.
A register has eight element groups. Each slice holds its quarter of every
register in four bank pairs, and a bank pair is two ``fakeregfile_128x64``
macros side by side (lane ``2s`` in bits 63 to 0, lane ``2s+1`` in bits 127 to
64), so it reads one 128-bit row and writes one row per cycle.

For a tag ``{preg, egroup}`` the bank pair is ``(preg + egroup) mod 4`` and the
row is ``{preg, egroup[2]}``. Consecutive element groups of one register
rotate through the bank pairs. For example, register 9, element group 6 is in
bank pair 3, row 19.

Pipeline
--------

Cycle 0 is the select cycle. Every stage boundary is a register.

===== ============== ===============================================================================
cycle where          work
===== ============== ===============================================================================
D     top            dispatch writes the entry flops and the payload row (end of D)
0     top            select, grant, cancel and re-arm; tag update; grant registers load at the end
1     top to slices  grant wires cross to each slice into its grant input registers; payload row address sampled
2     slice          bank pair read addresses applied and sampled at the end; payload data registered
3     slice          bank data (218 ps after the edge) and cache slots pass the crossbar into the
                     operand registers; fills are written into their slots
4     slice, top     operand registers drive the north edge; lane control registers drive the south edge
===== ============== ===============================================================================

Select to operands at the lane edge is four cycles, within the five allowed.

A writeback follows its wakeup (cycle ``t``) by one cycle. The slice registers
it at the end of ``t+1`` and writes the bank pair at the end of ``t+2``. A
consumer made ready by the wakeup can be selected in ``t+1`` at the earliest
and samples the bank at the end of ``t+3``, one edge after the write.

An operand-cache fill allocated in cycle 0 is written into its slot at the end
of cycle 3, and a micro-op that hits it is selected in cycle 1 or later and
reads the slot in cycle 4 or later. A slot replaced in cycle 0 still gives its
old data to a micro-op that hit it in cycle 0, because that micro-op reads it in
cycle 3.

Top units
---------

Dispatch and allocation
~~~~~~~~~~~~~~~~~~~~~~~

Each half allocates the lowest-numbered entry that was empty in the previous
cycle and was not allocated then. This excludes an entry freed by a grant in
the previous cycle, whose payload row is still being read, and it lets
``dispatch_ready`` be a register computed from the previous cycle's valid bits
and allocation, away from the select loop. At dispatch the block computes for
each source its bank pair (one-hot), whether an earlier source names the same
register (a duplicate), and for each pair of sources whether they fall in one
bank pair with different rows. It also compares the sources with the wakeups
of the same cycle.

Issue queue
~~~~~~~~~~~

32 entries in two halves of 16. Valid, per-source valid, ready, tag, bank pair
and duplicate bits, the pair-conflict bits and the age matrix are flops. The
age matrix is kept as two 16 x 16 blocks inside the halves and one 16 x 16
cross block that tells whether an entry of half 0 is older than an entry of
half 1. The 92-bit payload of each half is held in two ``fakeregfile_32x46``
macros (bits 45 to 0 and 91 to 46), in rows 0 to 15; the top address bit is
tied low.

Select, port grant, cancel and re-arm
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the one-cycle loop. Each half picks its oldest ready entry from its
own block of the age matrix; the cross block, indexed by the two picks, tells
which is older. The picks' sources are compared with the cache tags, the
claims are formed, the younger pick is checked against the older one's claim,
and the outcome updates the entry valid bits, the tag array and the grant
registers at the end of the cycle. The loop may not be pipelined: a cancelled
micro-op must be selectable in the next cycle.

Operand-cache tags
~~~~~~~~~~~~~~~~~~

``OCACHE_ENTRIES`` slots, each a valid bit and a 9-bit tag, and a round-robin
pointer. The loop and the tag comparison are written for up to 16 slots.

Every queue entry keeps, for each source, a hit flag and the slot that holds
its tag. At the start of each cycle the flags are brought up to date with the
fills of the previous cycle (their tags, slots and valid bits, and the
wakeups of that cycle that invalidate them), before the pick. Those
registers are kept in three copies with equal contents: one beside each
queue half, which feeds the hit compares of its 16 entries, and one in the
tag array, which masks a slot whose fill was invalidated. The copies are
kept apart in synthesis (``keep`` on their registers), and the floorplan
check counts them in the placed top. With a single copy at the centre,
each fill tag bit drove 96 comparators in both halves, and that net started
the loop's worst path.

Grant registers and the slice interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grant registers load at the end of cycle 0 and drive all four slices
directly. The same values go to every slice.

========================= ===== ======================================================================
slice port                width meaning
========================= ===== ======================================================================
grant_read_valid          4     bank pair ``b`` is read
grant_read_row            28    its row (``7b +: 7``)
grant_operand_valid       6     operand ``o`` is valid
grant_operand_select      30    its source (``5o +: 5``): ``{1, slot}`` for a cache slot, ``{0, 00, bank pair}``
grant_fill_valid          2     fill ``f`` writes a slot
grant_fill_slot           8     its slot (``4f +: 4``)
grant_fill_bank           4     the bank pair whose read data it takes (``2f +: 2``)
grant_status_clear        1     the applied ``status_clear`` (held at 0 by core reset)
core_rst_n                1     distributed core reset, active low, synchronous
ring_rst_n                1     distributed ring reset, active low, synchronous to ``ring_clk``
ring_in_shift             1     registered ring strobe from the top
ring_in_capture           1     registered ring strobe from the top
ring_in_data              1     serial ring data from the previous node
ring_out_data             1     this node's ring bit, to the next node
scan_in, scan_out         2     chain 0 ``core_clk``, chain 1 ``ring_clk``
========================= ===== ======================================================================

The slice also has ``core_clk``, ``ring_clk``, ``scan_en``, ``scan_ring_en`` and the north-edge
ports of one slice (``operand_*``, ``writeback_*``), named as at the top.

Lane control
~~~~~~~~~~~~

The payload row address of each granted micro-op is sampled by its macros at
the end of cycle 1. The data is registered at the end of cycles 2 and 3 and
leaves on ``lane_*`` in cycle 4, with the operands.

Refill pipeline
~~~~~~~~~~~~~~~

The 576-bit refill bus and its valid pass two register stages in the top,
stage 1 at the west end of the south strip and stage 2 at the east end. The
data stages are clock gated by the valid of the stage before them and have no
reset.

Configuration ring node and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring strobes and data are registered at the top's edge and drive every
node. The top node holds ring positions 0 to 2 and the held configuration in
the ring domain, and a toggle that flips on each update. The toggle crosses to
``core_clk`` through a two-flop synchronizer without reset. The core keeps the
last toggle it has seen, and applies the held configuration when the
synchronizer output differs from it. During a core reset the applied
configuration is held at its defaults and the last-seen toggle follows the
synchronizer, so the release of a core reset never looks like an update. A
toggle change during the reset sets a pending flag, 0 outside reset, and
copies the held configuration into a core-side register, since the held
configuration is stable only at such an edge. The copy is applied at the
first edge after the reset ends if the flag is set, and an update still in
the synchronizer then arrives through its own toggle change.

A ring reset returns the positions and the held configuration to their
defaults and clears the toggle, which is itself an update when the toggle
was 1. At the first edge after the reset ends the toggle flips once, so the
core applies the defaults.

Each reset pin passes a two-flop synchronizer (``vrf_sync``) and a
distribution register in the top, and one more register where it is used
(the top's own logic and each slice), then resets the logic synchronously,
because the kit's scan flip-flops have no asynchronous reset. The edges are in
the interface document.

Slice units
-----------

Grant input registers take the grant bundle at the end of cycle 1. In cycle 2
the read valid bits and rows drive the bank pairs' read ports, and the operand
selects, operand valid bits and fills pass to a second register stage. In
cycle 3 the crossbar forms each operand from the bank pairs' read data or a
cache slot, and the fills take their bank pair's read data into the slot. The
operand registers and the slot registers are clock gated by their valid or
write enable.

Each slice registers its writebacks at the end of the cycle in which they
arrive and writes them into the bank pairs at the end of the next cycle. A
collision writes port 0 and sets the sticky bit, which crosses to the ring
domain through a two-flop synchronizer.

Clocks, modes and wrappers
--------------------------

================= ========================== ===============================================
clock             period                     registers
================= ========================== ===============================================
``core_clk``      1.176 ns (``func``)        everything but the ring nodes
                  10 ns (``shift``)
``ring_clk``      10 ns                      ring nodes, ring reset synchronizer
================= ========================== ===============================================

In ``shift`` mode ``scan_en`` and ``scan_ring_en`` are 1 and both clocks run
at 100 MHz. Each clock's scan flops take their own enable, ``scan_en`` on
``core_clk`` and ``scan_ring_en`` on ``ring_clk``, so that no enable path
crosses between the asynchronous clocks. One enable for both missed the
crossing's one-core-period bound into the ``ring_clk`` flops by 166.5 ps in
the slice. The shift constraints leave both free, 4 ns after their own
clock, so that their paths into the ``SE`` pins and the clock gates are
timed at both levels. Clock gates
are the kit's ICG cell behind ``vrf_clock_gate``, with its test enable on
``scan_en``. SRAMs sit behind ``vrf_payload_ram`` and ``vrf_bank_ram``, and
synchronizers behind ``vrf_sync``.

Floorplan
---------

The slice is 106.0 x 108.0 um. Its width comes from the macro row: eight
``fakeregfile_128x64`` of 8.36 um and four 8 um pin channels take 98.88 um,
and 2.0 um at each edge and 1.04 um between pairs bring it to 106.0 um. The
kit macro has all its pins on one vertical M4 edge, so the west (low-lane)
macro of each pair is turned (R180) and the east one mirrored (MX), and both
pin edges face the pair's channel. Both macros stand upside down, so the
read data pins are at the top of the channel and the write data in its
middle. The height is a 6.48 um strip under the macros, the 33.6 um macro
row, and 65.6 um above it for the crossbar, the cache slots and the operand
registers. The operand and writeback pins are on the north edge and the
grant, reset, ring and scan pins on the south edge, on M3 and M5. The slice
routes on M2 to M5, and its M5 supply straps are its supply pins.

Over the macro row only M5 is free, and it runs north to south, so nothing
may cross the row from east to west. Each channel is therefore fenced for
its own bank pair's write registers, the cells that drive its macros and one
tie cell a macro for the write mask. The write data steering of a pair is
fenced in two halves: the low lane's half and the row over the channel's
mouth, and the high lane's half in the strip under the channel, which both
ports' data reach over the macros on M5. A channel's mouth then carries the
128 read data bits and 71 steered write bits, inside the 8 um channel's
roughly 270 usable M3 and M5 tracks.

The cells fill 37.7% of the core outside the macros (run 2026-12-24 slice
route 3). The specification asks for 53%. At 84.24 um tall (50.8% after placement, 52.2% with the per-pair
write registers) the slice overflowed global routing in three attempts:
with the write data registered once and steered after the register
(10,855 overflow at placement, before the clock tree), with registers per
bank pair (5,735), and with the channels fenced (2,993). The crossbar's
read data and the writeback data must both run east to west above the
macro row, and at 53% that band had too few M2 and M4 tracks. At 95.04 um
the placed slice had 265, against 1,599 at 91.8 um with the same fences, and
routed globally without overflow. Its detailed route then crawled: the band
above the macro row was 60 to 69% full, and the buffer trees of the
crossbar's one-hot selects, which reach every bit of the band, needed as
much wire there as all other nets. After ten iterations 3,624 markers were
left. At 108.0 um the band is 13 um taller, and the first two iterations
left 18,327 and 7,170 markers against 42,038 and 28,210. The utilization
target stays open with this reason.

The top is 465.9 x 166.3 um, about 2.8:1. The slices stand against the north
edge of its core from x = 5.616 um every 116.208 um, which leaves 10.2 um
channels (at most 12 um are allowed) and puts the slices' M3 and M5 pins on
the top's tracks, right under the top's own operand and writeback pins. The
south strip is 57.24 um tall. The select loop (both queue halves, the age
matrix, select and grant and the tag array) sits at its centre under the
``u_slice1``/``u_slice2`` boundary, with half 0's queue to the west and
half 1's to the east, and the dispatch control and wakeup pins right under
it. The payload macros are written from the dispatch pins and read from the
lane control registers, one cycle away from the loop, so they are kept out
of its way: each half's two macros stand back to back at the south edge,
110 um from the centre, with that half's payload and lane pins under them
and their pin edges facing out to the west and east. Facing each other
across an 8 um channel, they put about 300 pins into a gap that has no rows,
and global routing overflowed there. The top's cells fill only about 15% of
the strip. The placement density of 0.55 keeps the loop's cells close
enough together for its timing, now that its fill registers are copied
beside each queue half, and leaves the queue halves' squares at most 60%
full of cells; at 0.65 they were two thirds full and the detailed route did
not converge (run 2026-12-26 top route 6). Refill stage 1 is fenced into the west
12 um of the strip and stage 2 into the east 12 um, and the bus runs between
them. The ring node is near the west edge with the ring pins. A 12 x 10 um
region north of the grant logic is held at half density through global
placement, so that the ECO finds room there. The top routes signals on M2 to
M7 and uses M8 and M9 for its power mesh.

The static IR-drop limit of 3% is shared as 2% for the top and 1% for each
slice, because the drops add.

Power grid
----------

The block draws about 320 mW, and each slice about 70 mW, which is about
6 W/mm2 under the slice's outline (power analysis of the first routed top).
The chip feeds each rail at bumps 50 um apart, VDD at (25 + 50 i, 25 + 50 j)
um and VSS half a pitch off in both directions, and we assume a 16 um pad at
each bump, so every M9 strap of the rail under the pad is fed. The top's
grid is sized for the slices:

========= ============================ ===================================
layer     straps (each rail)           reason
========= ============================ ===================================
M9, M8    1.9 um every 5.8 um          0.4 ohm a square; the widest straps
                                       under the 2 um limit at the 1 um
                                       spacing that wide straps need
M7        0.544 um every 1.62 um       spreads the bump current to M6
M6        0.288 um every 1.08 um over  lands on the slices' M5 supply pins
          the slices, every 6.48 um
          in the strip
M5        0.12 um every 6.48 um, and   reaches the M1 and M2 rails, and the
          0.216 um every 2.16 um over  payload macros' 0.096 um M4 bars
          the payload macros
========= ============================ ===================================

The drop solver draws a hardened block's whole current at the middle of each
of its supply pins, so the slice current leaves the top's grid along each
slice's centre line. One M6 strap of each rail passes 0.27 um either side of
that line. With one 1.6 um strap of each rail every 25.92 um on M8 and M9,
the first routed top dropped 140 mV at the slices.

Clock tree
----------

The top's tree builder sees only the top's registers and clock gates. The
slices' clock pins and the payload macros are held off it and joined after
it is built. Each payload macro gets a clock buffer of its own, fed from the
input of the nearest register leaf, and the slices get a trunk from the clock
port with delay buffers at its root, sized until the slices' registers see
the same mean arrival at SS as the top's (build 10: 7 buffers, slices 5.7 ps
early).

Each queue entry has its own clock gate, and the tree builder places every
gate at the centroid of its registers. The registers of all 16 entries of a
half are spread over the same area, because the pick and the tag compare of
every entry share one body of logic, so the 16 gates, the root buffers of
their branches and the register leaves that feed them all met within a few
micrometres. We therefore give the gates a 4 x 4 grid over the middle half
of their registers before the tree is built, and move each gate there after
it, with its branch's root buffer and any delay buffer that drives only that
gate beside it (``runs/2026-12-26-top-route-8.rst``).

Scan
----

Every flop is a kit scan flop (``SDFH``). The flow swaps them in after the
floorplan and stitches one chain per clock by location, so that no chain
mixes ``core_clk`` and ``ring_clk`` and none ends on a synchronizer's first
stage. The SDFH output is inverted, so each chain inverts at every stage.

======= ================= =========================================================
chain   clock             path
======= ================= =========================================================
0       ``core_clk``      the top's own flops
1       ``ring_clk``      chain 1 of slices 0 to 3, then the top's ring flops
2 to 5  ``core_clk``      chain 0 of slices 0 to 3
======= ================= =========================================================

Reset lengths
-------------

A reset takes effect four edges after its synchronizer first samples the pin,
and the first sample can be one edge late, so it clears the logic by the
sixth edge after the pin falls. The specification asks for 16 ``core_clk``
cycles and 8 ``ring_clk`` cycles, which leaves margin for the pin's own
glitch filtering on the board and for a clock that is still starting. During a
core reset the ring keeps running, and an update in that time is applied when
the core reset ends.

Operand-cache size
------------------

``OCACHE_ENTRIES`` is a package parameter (``vrf_pkg``) and is 14. It was
chosen from the first synthesis runs as the setting whose placed design is
nearest 113,000 cells. The counts for each setting tried are in the run
records.

RTL freeze and outline
----------------------

The RTL was frozen at commit ``fb5000e`` (write data registered per bank
pair). Coverage of lines and branches is checked at both levels in CI
(``make bench``). A later RTL change needs a reason from a report, a review
or a failing test, and the bench, coverage and mutants must pass with every
port's cycle behaviour unchanged. Changes since the freeze:

====================================== =====================================================
change                                 reason
====================================== =====================================================
fill registers in three copies         the loop's worst placed path started at the single
(tag array, see Operand-cache tags)    copy, which drove the hit compares of all 32 entries
                                       (``runs/2026-12-25-top-route-3.rst``); about 27 ps
                                       gained at placement
                                       (``runs/2026-12-25-top-loop-copies.rst``)
pick roles (``older_pick``) kept as    the ECO's netlist patch needs a net that carries the
nets, no change of function            roles alone; without it 178 compare points differ
                                       (``runs/2026-12-26-eco-patch-3.rst``)
====================================== =====================================================

A change that was tried and not kept, column-group copies of the crossbar
selects, is recorded in ``runs/2026-12-25-slice-columns.rst``.

The outline was to be fixed with the freeze, at the specification's 53%
slice utilization: a slice of 106.0 x 84.24 um and a die of 465.856 x
142.56 um. The slice does not route at that height on M2 to M5. Three
attempts changed its write path and fences (``runs/2026-12-24-slice-route-2.rst``),
one changed the crossbar's selects (``runs/2026-12-25-slice-columns.rst``),
and the frozen RTL with today's flow settings did not converge in global
routing after the clock tree. In every case the band above the macro row,
which holds nearly all of the slice's logic, ran out of east-west tracks.
The slice is therefore built 108.0 um tall, where it routes
(``runs/2026-12-24-slice-route-3.rst``), and the die-area goals and the
utilization stay open:

============================= =================================================
item                          size
============================= =================================================
die and core of the top       465.856 x 166.32 um, core inset 1.08 um
slice                         106.0 x 108.0 um, core inset 1.08 um
slice origins                 x = 5.616 + 116.208 k um, y = 57.24 um
channels between slices       10.208 um
south strip                   57.24 um tall, below the slices
============================= =================================================

ECO revision
------------

The ECO revision (``skive_vrf-eco``) adds a 3-bit count of consecutive
cancels of the younger pick. While the count is four, the two picks swap
roles, so the younger pick wins a contested bank pair and its fills come
first, and a grant of the younger pick clears the count. The count
saturates at four, so it stays there until a younger pick is granted. The
roles come from the count flops alone, one gate ahead of the grant. The slices and the clock tree
are frozen, and at most 300 top cells may be added or moved. The base layout
therefore keeps a lower placement density beside the grant logic and at least
100 ps of setup slack on the loop. The base revision ships without the
change, and both are signed off.

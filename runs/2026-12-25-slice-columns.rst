vrf_slice at 84.24 um: column-group copies of the crossbar selects
==================================================================

The outline is locked at the specification's 53%, a slice of 106.0 x
84.24 um. The earlier records name the cause of the crowding above the
macro row: the one-hot selects of the crossbar and the fills reach every bit
of the 128-bit crossbar. This run tried to cut that wire in RTL, and
compared it with the frozen RTL at the same outline and the same flow
settings (density 0.48, the moved global-route reserve of
``flow/scripts/slice_fastroute.tcl``, fenced channels and split steering).

Both were placed by the flow (``3_place.odb``, no clock tree) and then
routed globally in a scratch session with five congestion iterations and
congestion allowed, which takes about a minute.

The change tried
----------------

The grant bundle's operand selects and fills were registered in one copy for
each column group of 32 bits, each copy was decoded in cycle 2 into its own
one-hot selects, and those were registered beside the group (``keep`` on the
copies, so that synthesis does not merge them; the synthesized netlist held
4 x 50 copy flops). Every port kept its cycle behaviour and the bench passed
(1,942 micro-ops per 1,000 cycles). A first version that kept the selects
encoded up to cycle 3 was dropped at synthesis: ABC folded the decoders
into the crossbar's multiplexers and the slice grew from 22,470 to 29,451
cells.

Result
------

Wire of each class of net at placement, as the sum of the nets' x extents,
with the nets traced back through buffers to their first logic driver:

================================ ============= ============== ================
class                            frozen RTL    column copies  crossings of 3 cuts
================================ ============= ============== ================
grant selects (``u_grant``)      35,485 um     42,436 um      1,154 / 1,462
bank read data                   17,909 um     18,624 um      676 / 695
writeback data (pins)            19,469 um     19,349 um      774 / 768
slot data                        7,976 um      13,115 um      224 / 352
================================ ============= ============== ================

======================== ========== ========== ========== ========== ============ ===========
placed slice, 84.24 um   M2         M3         M4         M5         overflow     utilization
======================== ========== ========== ========== ========== ============ ===========
frozen RTL               112        35         339        12         498          52.2%
column copies            3,808      1,649      7,690      510        13,657       57.1%
======================== ========== ========== ========== ========== ============ ===========

The copies made it worse. The placer did not put them beside their groups:
the first-stage copies sat at x = 48 to 51 um, next to the grant pins in
the middle of the south edge, and the one-hot registers of group 0 at a
median x of 38 um instead of about 13 um. Each one-hot line must reach every
bit of its group in any case, so the lines still cross the band, and the
copies added 584 flops and their decoders (5% more cell area). The RTL
change was not kept.

The frozen RTL itself does far better at this outline than the attempts of
``2026-12-24-slice-route-2.rst`` (2,993 overflow): two thirds of its 498
overflows are in global-routing cells of zero capacity over the macros, and
only 70 are in the band above the macro row.

The frozen RTL through the tree at 84.24 um
-------------------------------------------

So the frozen RTL went on to the clock tree at 84.24 um (``make`` with 12
threads). The tree step met setup (+0.7 ps) and put in 166 hold buffers.
The flow's global route then did not converge. Its congestion reports
counted, after 5, 10, 15, 20 and 25 iterations::

   5,030   4,468   4,559   5,806   6,836

and it was stopped after 39 minutes. A five-iteration global route of the
tree database, read by region, puts the overflow here:

========================================= ==========
where                                     overflow
========================================= ==========
over the macro row, capacity 0            2,437
over the macro row, elsewhere             206
band above the macro row (y > 42 um)      1,077
strip under the macro row                 295
========================================= ==========

Of the zero-capacity entries, 1,923 name a bank pair's read data, pushed
sideways over the macros because the band above them has no horizontal
track left, and the band's own overflow sits at x = 30 to 70 um, between the
two middle channels. The cause is the one named before: at 84.24 um nearly
all the slice's logic stands in the 42 um band above the macro row, and
its east-west wires (read data to every bit, writeback data to every
channel, and the crossbar's selects to every bit) need more M2 and M4 than
that band has. The tree's 599 clock nets and the hold buffers add to the
placed slice's demand.

What follows
------------

The slice is built at 108.0 um again, where it routed
(``2026-12-24-slice-route-3.rst``). The die-area goals of both levels and
the 53% utilization stay listed in ``signoff/pending``.

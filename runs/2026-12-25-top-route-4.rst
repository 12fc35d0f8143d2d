skive_vrf, route 4 (probe): the loop copies and the payload clocks through the tree
===================================================================================

A scratch build of the top, to judge two changes past placement while the
slice was being routed: the fill registers copied beside each queue half
(``2026-12-25-top-loop-copies.rst``), and the payload macros' clock drivers
fed only from the tree builder's leaf buffers. It ran on the 465.856 x
166.32 um die with views of the 108.0 um slice's tree database (the slice
being rebuilt with channel-end straps and repair margins), four threads,
through the tree and global routing. It was not routed further, and its
figures are on a slice abstract that is not the routed one.

Payload clocks
--------------

In the third build half 0's payload macros hung on a buffer that the repair
had put behind a leaf and were clocked 151 ps after their write-data
registers at FF; the hold repair then put about 1,600 buffers on the write
data. With the drivers fed from the nearest leaf buffer of the tree builder
(40 to 55 um away), the tree step needed 505 hold buffers and global
routing 347 more::

   [INFO FLW-0921] payload clock: u_payload0_low.u_macro from the input of clkbuf_leaf_65_core_clk_regs, 54.012 um away
   [INFO RSZ-0032] Inserted 505 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

After the tree, hold was still -15.2 ps at ``u_payload0_low`` write data;
after global routing it was +8.0 ps. The 40 to 55 um of wire from a leaf's
input net to the macro's driver still delays the macro clock, so a driver
placed halfway, or a leaf of the tree kept for the macros, is the next
step.

Loop
----

=============================== ============== ==============
stage                           route 3, 0.65  route 4
=============================== ============== ==============
tree, after the 80 ps repair    +18.4          +24.8
hold buffers after the tree     1,596          505
global route, before repair     -12.1          -9.1
global route, after repair      +0.3           +1.6
overflow                        0              0
top cells after global route    not read       33,480
=============================== ============== ==============

The copies gain about 6 ps after the tree and 3 ps at global route, less
than the 27 ps of the placement estimate. The worst path at global route
runs from one copy to another (``u_tags.half_fill_tag`` to
``u_tags.half_fill_tag``) through the hit compare (``XNOR2``, two ``AND4``,
``AND3``, ``AO211``), the pick multiplexer (``AO22``, ``OR4``, ``OR5``,
``OR4``) and the grant decision, 1,102 ps of data path. The top's clock
reaches its registers about 500 ps after the pin, to match the slices, and
the launch and capture clocks of that path differ by 73.5 ps before 62.6 ps
of common-path credit, so about 11 ps of the loop goes to skew and the 5%
derate on the tree. A shorter tree at the top, which needs a shorter
insertion in the slice, would give some of that back.

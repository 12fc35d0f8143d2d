vrf_slice placement, run 1
==========================

First placement of the slice from its RTL (``OCACHE_ENTRIES = 16``), with
``make -C flow slice-place`` and the settings in
``flow/vrf_slice/config.mk``. The figures below are from the last clean
rebuild of both levels (``make -C flow clean-slice clean-top`` and then
``make -C flow top-place``). Timing is read by ``make -C flow slice-report``
on ``3_place.odb`` with placement parasitics, at the slow corner, with the
5% derates and 35 ps of setup uncertainty from
``constraints/vrf_slice_func.sdc``.

.. image:: 2026-12-23-slice-place-1.png

Settings
--------

============================ ===============================================
setting                      value
============================ ===============================================
die, core                    106.0 x 84.24 um, core inset 1.08 um
bank macros                  one row at y = 4.344 um, four facing pairs
Liberty for mapping          SS (``CORNER = WC``), LVT RVT SLVT
synthesis                    flat, ``SYNTH_ARGS = -noabc``, no adder map
corners in the flow          slow, fast
``PLACE_DENSITY``            0.62
threads                      6
============================ ===============================================

Slice size
----------

The width comes from the macro row. Eight macros of 8.36 um and four 8 um pin
channels take 98.88 um, and 2.0 um at each die edge plus 1.04 um between
pairs bring it to 106.0 um. The height is a 4.32 um strip for the grant pins
and registers under the macros, the 33.6 um macro row, and 46.3 um above it
for the crossbar, the cache slots and the operand registers, which is 84.24 um
(312 rows). The core is 8,518.9 um2 and the macros take 2,247.2 um2, so the
53% target leaves room for 3,324 um2 of standard cells. The placed slice has
3,201.3 um2, which is 51.0%.

What changed
------------

Yosys's own frontend rejects the package import in the module headers, so the
flow reads the RTL through slang (``SYNTH_HDL_FRONTEND = slang``). The first
grid stopped on ``PDN-0114`` because 0.192 um is not a legal M5 width, and
the straps are now 0.216 um.

The synthesized netlist is 38.6% SLVT, over the 25% allowed. Most of that is
ABC's buffers (2,877 ``BUFx2_ASAP7_75t_SL`` alone), so the floorplan removes
them (``REMOVE_ABC_BUFFERS = 1``) and placement buffers again where it needs
to::

   [INFO RSZ-0026] Removed 4878 buffers.
   [INFO RSZ-0038] Inserted 2220 buffers in 394 nets.
   [INFO GPL-1014] Final placement area: 3876.21 (+13.70%)

========================= =================== =================
figure                    synthesized netlist placed
========================= =================== =================
cells (no taps or fill)   23,616              22,271
SLVT                      9,114 (38.6%)       4,685 (21.0%)
LVT                       3,686               7,133
RVT                       10,816              10,453
taps and endcaps                              1,756
========================= =================== =================

The eight bank macros come on top of these counts.

Timing
------

::

   slow corner setup:
     WNS 335.6 ps
     TNS 0.0 ps
     worst register to register: 541.4 ps
     worst from a macro: 625.5 ps

The worst paths are the grant inputs, each an input buffer and one gate into
its grant register, against the 706 ps that the top keeps for itself::

   335.6 ps    2 cells  grant_read_valid[1] -> u_grant.read_valid[1]$_SDFF_PN0_/D

Between registers the worst is the writeback bank select into the write data
of bank pair 3, six cells deep::

   541.4 ps    6 cells  u_writeback.bank_q[3]$_SDFF_PN0_/QN -> g_bank[3].u_bank_pair.u_low.u_macro/wdata_in[28]

The slice is well inside the 5% goal (WNS no worse than -59 ps) without any
timing repair after placement.

Checks
------

``signoff run --early`` on ``3_place.odb`` passed lock, placement (taps),
sdc, constrained and exceptions, with a configuration that adds the slice's
port budgets as ``[[timing.port]]`` entries (grant and ``core_rst_n`` inputs
706 ps, writeback inputs and operand outputs 470 ps, ring ports 40%, driver
``BUFx2_ASAP7_75t_R`` and 5 fF everywhere). Without those entries the sdc
check fails, because the slice's limits file names no ports.

Not checked here: hold (no clock tree yet), routability, and the scan
ports, which drive nothing until the chains are stitched.

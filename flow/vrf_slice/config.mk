# vrf_slice, hardened once and placed four times at the top

SKIVE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SKIVE_HOME
export FLOW_SCRIPTS = $(SKIVE_HOME)/flow/scripts

export DESIGN_NAME = vrf_slice
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(addprefix $(SKIVE_HOME)/rtl/, \
  vrf_pkg.sv \
  vrf_clock_gate.sv \
  vrf_sync.sv \
  vrf_bank_ram.sv \
  vrf_bank_pair.sv \
  vrf_slice_grant.sv \
  vrf_operand_cache.sv \
  vrf_crossbar.sv \
  vrf_writeback.sv \
  vrf_ring_slice.sv \
  vrf_slice.sv)
export SDC_FILE = $(SKIVE_HOME)/constraints/vrf_slice_func.sdc

# Libraries
# LVT comes first, so flops and clock buffers are LVT. RVT stays loaded
# because the SDC's port driver and the instantiated ICG are RVT cells. The
# flow times the slow and fast corners; the typical one is read only to
# write the slice's typical view.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# Yosys's own Verilog frontend rejects the package imports in the module
# headers, so the RTL is read through slang. The stock adder map and yosys's
# internal abc pass are left out, and ABC maps once, for delay, on the slow
# corner's Liberty.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Floorplan
# At 95.04 um the crossbar above the macro row was 60 to 69% full and the
# detailed route still had 3,624 markers after ten iterations. 108.0 um gives
# it 13 um more (runs/2026-12-24-slice-route-3.rst).
export DIE_AREA = 0 0 106.0 108.0
export CORE_AREA = 1.08 1.08 104.92 106.92
# ABC's buffers are removed here and placement buffers again where it needs
# to. With them the netlist was 38% SLVT, against the 25% allowed.
export REMOVE_ABC_BUFFERS = 1
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/slice_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/slice_channels.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn_trim.tcl

# The M5 straps are the slice's supply pins. The pin plan reads the same
# figures to keep M5 signal pins clear of them.
export SLICE_STRAP_WIDTH = 0.216
export SLICE_STRAP_SPACING = 0.552
export SLICE_STRAP_PITCH = 5.4
export SLICE_STRAP_OFFSET = 1.35

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/slice_fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_grt_repair.tcl

# Placement
# Low enough that the placer spreads the crossbar over the whole band above
# the macro row, rather than packing it to the old density.
export PLACE_DENSITY = 0.48
export TNS_END_PERCENT = 100

# Scan
# Flops are swapped for scan flops and stitched by location after a rough
# placement. The flow leaves the scan enables free in the SDC, so that the
# shift paths get hold repair as well.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_insert.tcl
export SKIVE_FLOW = 1

# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_setup.tcl
export SKIVE_EARLY_MACRO_CLOCK = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIVE_SDC = $(SKIVE_HOME)/constraints/vrf_slice_func.sdc
# Flat timing of the whole block reads hold inside a slice a few ps worse
# than the slice alone, so the slice keeps 8 ps.
export HOLD_SLACK_MARGIN = 8

# Hold repair on delay cells
# The slice holds its inputs from 40 ps before the clock, and route 8 needed
# 1,779 hold cells (602 on the pins, 769 on the scan inputs). With the kit's
# delay cells freed for hold repair a scratch build had 1,090 and read
# 14.5 ps more setup at global route (runs/2026-12-25-slice-route-8.rst).
export SKIVE_HOLD_DELAY_CELLS = 1

# Margins for the routed wires
# The routed slice missed setup by 31.6 ps and slew by up to 145 ps on the
# writeback inputs' long wires from the north pins, which the repairs had
# closed on placement and global-route estimates. The repairs therefore
# keep 30 ps of setup and 20% of slew and capacitance in hand.
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Long port nets
# The high lane's writeback data runs about 100 um from an input buffer at a
# north pin to the write steering under the macros. The repairs left it on a
# BUFx2, and on global routes its slew read up to 495.7 ps
# (runs/2026-12-25-slice-route-7.rst). After the tree, input buffers of nets
# longer than 80 um get the kit's strongest buffer. Splitting such wires
# with buffers instead made the paths so fast that the global-route hold
# repair of the writeback registers overflowed the band.
export SKIVE_LONG_PORT_NET = 80

# Leaf clusters
# With the stock clusters one leaf net reached 67.5 ps of slew at a grant
# register's clock pin at TT, against the 60 ps limit.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 20
export SKIP_REPORT_METRICS = 1

# Detailed route
# Route 7 was down to eight markers after iteration 18 and then spent its
# stubborn-tile iterations, about ten minutes each, without a change. The
# router stops after iteration 24 here, and the markers it leaves are
# cleared by rerouting their nets (flow/scripts/route_cleanup.tcl).
export DETAILED_ROUTE_END_ITERATION = 24
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_cleanup.tcl

# The M5 strips over the bank macros' pin edges are laid before the route.
# Laid only for the marker reroute, they did not stop the main route from
# taking those tracks: route 10 held eight markers on one read data net at
# a macro's edge through every cleanup round, and sign-off read 19 M5
# spacing errors between the strips and wires routed before them
# (runs/2026-12-27-slice-route-10.rst).
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/macro_edge_strips.tcl

# Repair after detailed routing
# The routed slice is repaired on an extraction of its own ahead of the
# filler cells, by cell sizes only (route_repair.tcl), as the top is. Only
# the nets of the changed cells and of the cells that abut them are routed
# again. With the nets of every cell within 1 um, one untouched net was
# rerouted onto a bank macro's corner and kept two markers through every
# cleanup round (runs/2026-12-27-slice-route-repair-5.rst).
export PRE_FILLCELL_TCL = $(FLOW_SCRIPTS)/route_repair.tcl
export SKIVE_ROUTE_REPAIR_MARGIN = 10
export SKIVE_ROUTE_REPAIR_HOLD_MARGIN = 5
export SKIVE_ROUTE_REPAIR_NEAR = 0
export SKIVE_ROUTE_REPAIR_END_ITERATION = 8


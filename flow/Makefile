# OpenROAD-flow-scripts runs of the slice and the top, outputs in build/flow/LEVEL

FLOW_HOME ?= /opt/orfs/flow
ROOT := $(abspath $(CURDIR)/..)
BUILD := $(ROOT)/build/flow
NUM_CORES ?= 6

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 is kept out because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
SLICE = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/vrf_slice/config.mk WORK_HOME=$(BUILD)/vrf_slice
TOP = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/skive_vrf/config.mk WORK_HOME=$(BUILD)/skive_vrf

SLICE_RESULTS := $(BUILD)/vrf_slice/results/asap7/vrf_slice/base
SLICE_REPORTS := $(BUILD)/vrf_slice/reports/asap7/vrf_slice/base
TOP_REPORTS := $(BUILD)/skive_vrf/reports/asap7/skive_vrf/base

.PHONY: slice-synth slice-floorplan slice-place slice-abstract slice-report slice-image \
	slice-cts slice-route slice-final top-cts top-route top-final \
	top-synth top-floorplan top-place top-report top-image top-image-routed top-views clean-slice clean-top

# Slice
slice-synth:
	$(SLICE) synth

slice-floorplan:
	$(SLICE) floorplan

slice-place:
	$(SLICE) place

# The abstract is written one corner per session, so that each Liberty view
# keeps its own corner's clock-to-output times. The top's real run takes it
# from the routed slice. CI, which stops after placement, takes it from the
# placed slice (SLICE_VIEW_SOURCE=3_place). That slice has no clock tree, and
# the clock-tree-path arcs taken from its unbuffered clock nets (1.7 to
# 2.5 ns) would be subtracted from every slice path at the top, so they are
# dropped there, and the top times the slice pins against an ideal clock.
SLICE_VIEW_SOURCE ?= 6_final
SLICE_VIEWS_STAMP := $(SLICE_RESULTS)/views_$(SLICE_VIEW_SOURCE).stamp

slice-abstract: $(SLICE_VIEWS_STAMP)

$(SLICE_RESULTS)/views_3_place.stamp: $(SLICE_RESULTS)/3_place.odb
	rm -f $(SLICE_RESULTS)/views_*.stamp
	$(SLICE) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(SLICE) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	$(SLICE) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=typ
	python3 $(ROOT)/flow/scripts/ideal_clock_views.py $(SLICE_RESULTS)/vrf_slice_slow.lib \
	  $(SLICE_RESULTS)/vrf_slice_fast.lib $(SLICE_RESULTS)/vrf_slice_typ.lib
	touch $@

# The clock-tree stage gives views with the slice's own clock tree, so that
# the top can start before the slice is routed (SLICE_VIEW_SOURCE=4_cts).
$(SLICE_RESULTS)/views_%.stamp: $(SLICE_RESULTS)/%.odb
	rm -f $(SLICE_RESULTS)/views_*.stamp
	$(SLICE) run RUN_SCRIPT=$(ROOT)/flow/scripts/block_views.tcl VIEW_SOURCE=$* CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(SLICE) run RUN_SCRIPT=$(ROOT)/flow/scripts/block_views.tcl VIEW_SOURCE=$* CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(SLICE) run RUN_SCRIPT=$(ROOT)/flow/scripts/block_views.tcl VIEW_SOURCE=$* CORNERS=typ RUN_LOG_NAME_STEM=views_typ
	touch $@

$(SLICE_RESULTS)/3_place.odb:
	$(SLICE) place

$(SLICE_RESULTS)/6_final.odb:
	$(SLICE) finish

SLICE_MERGE_GDS := $(SLICE_RESULTS)/vrf_slice_merge.gds

$(SLICE_MERGE_GDS): $(SLICE_RESULTS)/6_final.odb
	klayout -zz -r $(ROOT)/flow/scripts/slice_unique_vias.py -rd in_file=$(SLICE_RESULTS)/6_final.gds \
	  -rd out_file=$@ -rd prefix=vrf_slice

slice-cts:
	$(SLICE) cts

slice-route:
	$(SLICE) route

slice-final:
	$(SLICE) finish

slice-report:
	$(SLICE) run RUN_SCRIPT=$(ROOT)/flow/scripts/report_placed.tcl

# The pictures are drawn at 2400 pixels, so that the top shows its cells,
# and cut to 900 pixels and eight colors to keep them small.
slice-image:
	$(SLICE) run OR_ARGS=-gui RUN_SCRIPT=$(ROOT)/flow/scripts/save_layout.tcl
	convert $(SLICE_REPORTS)/placed.png -resize 900x -colors 8 PNG8:$(SLICE_REPORTS)/placed_small.png

# Top
top-synth: slice-abstract
	$(TOP) synth

top-floorplan: slice-abstract
	$(TOP) floorplan

# The flow's post-placement timing repair shows what repair reaches before
# the tree. Its database is a report only: the tree step starts from the
# legalized placement and repairs after the tree.
top-place: slice-abstract
	$(TOP) place place_repair_timing

top-cts: slice-abstract
	$(TOP) cts

top-route: slice-abstract
	$(TOP) route

top-final: slice-abstract $(SLICE_MERGE_GDS)
	$(TOP) finish

top-report:
	$(TOP) run PLACED=3_6_place_repair_timing RUN_SCRIPT=$(ROOT)/flow/scripts/report_placed.tcl

top-image:
	$(TOP) run OR_ARGS=-gui PLACED=3_6_place_repair_timing \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/save_layout.tcl
	convert $(TOP_REPORTS)/placed.png -resize 900x -colors 8 PNG8:$(TOP_REPORTS)/placed_small.png

top-image-routed:
	$(TOP) run OR_ARGS=-gui PLACED=6_final RUN_SCRIPT=$(ROOT)/flow/scripts/save_layout.tcl
	convert $(TOP_REPORTS)/routed.png -resize 900x -colors 16 PNG8:$(TOP_REPORTS)/routed_small.png

# Hand-off timing views of the routed top, one corner a session, for the
# revision that REVISION names (base or eco)
REVISION ?= base

top-views:
	$(TOP) FLOW_VARIANT=$(REVISION) run RUN_SCRIPT=$(ROOT)/flow/scripts/block_views.tcl CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(TOP) FLOW_VARIANT=$(REVISION) run RUN_SCRIPT=$(ROOT)/flow/scripts/block_views.tcl CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(TOP) FLOW_VARIANT=$(REVISION) run RUN_SCRIPT=$(ROOT)/flow/scripts/block_views.tcl CORNERS=typ RUN_LOG_NAME_STEM=views_typ

clean-slice:
	rm -rf $(BUILD)/vrf_slice

clean-top:
	rm -rf $(BUILD)/skive_vrf

# ECO revision
# The patched sources (make eco-src) are synthesized with the top's settings,
# the netlist patch is worked out against the routed base, and the patch is
# placed and routed on the base database as a flow variant of its own.
include $(ROOT)/flow/skive_vrf/rtl_files.mk
ECO_BUILD := $(ROOT)/build/eco
TOP_RESULTS := $(BUILD)/skive_vrf/results/asap7/skive_vrf/base
ECO_SYNTH := $(BUILD)/skive_vrf/results/asap7/skive_vrf/eco_synth/1_2_yosys.v
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*)) \
  $(NLDM)/fakeregfile_32x46.lib $(SLICE_RESULTS)/vrf_slice_slow.lib
ECO_PATCH_ARGS = --base $(ECO_BUILD)/base.v --new $(ECO_SYNTH) --liberty $(ECO_LIBERTY) \
  --rtl $(addprefix $(ROOT)/rtl/,$(TOP_RTL_FILES)) --rtl-netlist $(ECO_BUILD)/rtl_names.v

.PHONY: eco-synth eco-patch eco-route

eco-synth:
	test -d $(ECO_BUILD)/src/rtl
	$(TOP) FLOW_VARIANT=eco_synth SKIVE_RTL=$(ECO_BUILD)/src/rtl synth

# The patch's own check must also fail on a points file that gives the
# younger pick priority below a count of four.
eco-patch:
	mkdir -p $(ECO_BUILD)
	ECO_DB=$(TOP_RESULTS)/6_final.odb ECO_NETLIST=$(ECO_BUILD)/base.v \
	  openroad -exit -no_init -no_splash $(ROOT)/eco/eco_base_netlist.tcl
	python3 $(ROOT)/eco/eco_patch.py $(ECO_PATCH_ARGS) \
	  --out $(ECO_BUILD)/eco_patch.tcl --report $(ECO_BUILD)/eco_patch.txt
	! python3 $(ROOT)/eco/eco_patch.py $(ECO_PATCH_ARGS) --points $(ROOT)/tests/faults/eco_points_wrong.txt \
	  --out $(ECO_BUILD)/fault_patch.tcl --report $(ECO_BUILD)/fault_patch.txt
	@echo "ECO patch check failed on the wrong points file, as it must"

# The ECO route starts from a copy of the routed base with every clock wire
# FIXED, so that the detailed router keeps the frozen clock tree as it is.
ECO_RESULTS := $(BUILD)/skive_vrf/results/asap7/skive_vrf/eco

eco-route: $(SLICE_MERGE_GDS)
	mkdir -p $(ECO_BUILD) $(ECO_RESULTS)
	CLOCK_NETS_DB=$(TOP_RESULTS)/6_final.odb CLOCK_NETS_LIST=$(ECO_BUILD)/clock_nets.txt \
	  openroad -exit -no_init -no_splash $(ROOT)/eco/clock_nets.tcl
	openroad -python -no_init -no_splash -exit $(ROOT)/eco/clock_wires_fixed.py \
	  $(TOP_RESULTS)/6_final.odb $(ECO_BUILD)/clock_nets.txt $(ECO_RESULTS)/5_0_clock_fixed.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_clock_fixed.sdc
	$(TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(ROOT)/eco/eco_route.tcl RUN_LOG_NAME_STEM=5_eco_route \
	  ECO_PATCH=$(ECO_BUILD)/eco_patch.tcl ECO_SCRIPTS=$(ROOT)/eco ECO_BASE_STAGE=5_0_clock_fixed \
	  ECO_REROUTE_MARGIN=20
	$(TOP) FLOW_VARIANT=eco do-finish do-gds

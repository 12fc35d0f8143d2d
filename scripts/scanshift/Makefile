# Scan shift simulation of a stitched netlist in Icarus Verilog, outputs in build/scanshift

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
ROOT := $(abspath $(CURDIR)/../..)
RESULTS := $(ROOT)/build/flow
LEVEL ?= vrf_slice

# The top's base or ECO revision; both have the base's slices
REVISION ?= base
ifneq ($(filter-out base eco,$(REVISION)),)
$(error REVISION must be base or eco)
endif
OUT := $(ROOT)/build/scanshift/$(REVISION)

# SCAN=flow reads the placed database. SCAN=dev stitches the chains into the
# floorplan here with the flow's own script, for use while the flow has no scan.
SCAN ?= flow

ifeq ($(LEVEL),vrf_slice)
CHAINS := 2
else ifeq ($(LEVEL),skive_vrf)
CHAINS := 6
else
$(error LEVEL must be vrf_slice or skive_vrf)
endif

ifneq ($(filter-out flow dev,$(SCAN)),)
$(error SCAN must be flow or dev)
endif

SLICE_BASE := $(RESULTS)/vrf_slice/results/asap7/vrf_slice/base
TOP_BASE := $(RESULTS)/skive_vrf/results/asap7/skive_vrf/$(REVISION)
OPENROAD := openroad -exit -no_init -no_splash -threads 3

# Netlists from the flow, by default from each level's final database
SLICE_STAGE ?= 6_final
TOP_STAGE ?= 6_final

$(OUT)/flow/vrf_slice.v: $(SLICE_BASE)/$(SLICE_STAGE).odb
	mkdir -p $(@D)
	ODB=$< NETLIST=$@ $(OPENROAD) $(CURDIR)/write_netlist.tcl > $(@D)/vrf_slice.log

$(OUT)/flow/skive_vrf.v: $(TOP_BASE)/$(TOP_STAGE).odb
	mkdir -p $(@D)
	ODB=$< NETLIST=$@ $(OPENROAD) $(CURDIR)/write_netlist.tcl > $(@D)/skive_vrf.log

# Netlists stitched here, at each level's placement density
$(OUT)/dev/vrf_slice.v: $(SLICE_BASE)/2_floorplan.odb
	mkdir -p $(@D)
	ODB=$< NETLIST=$@ SCAN_INSERT=$(ROOT)/flow/scripts/scan_insert.tcl PLACE_DENSITY=0.62 \
	  $(OPENROAD) $(CURDIR)/write_netlist.tcl > $(@D)/vrf_slice.log

$(OUT)/dev/skive_vrf.v: $(TOP_BASE)/2_floorplan.odb
	mkdir -p $(@D)
	ODB=$< NETLIST=$@ SCAN_INSERT=$(ROOT)/flow/scripts/scan_insert.tcl PLACE_DENSITY=0.55 \
	  $(OPENROAD) $(CURDIR)/write_netlist.tcl > $(@D)/skive_vrf.log

# The kit has Verilog models for RVT only, so the LVT and SLVT cells are
# renamed to their RVT twins, which have the same function.
$(OUT)/$(SCAN)/sim/%.v: $(OUT)/$(SCAN)/%.v
	mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@

NETLISTS := $(OUT)/$(SCAN)/sim/$(LEVEL).v
MACRO_MODELS := $(ROOT)/sim/fakeregfile_128x64.sv
ifeq ($(LEVEL),skive_vrf)
NETLISTS += $(OUT)/$(SCAN)/sim/vrf_slice.v
MACRO_MODELS += $(ROOT)/sim/fakeregfile_32x46.sv
endif

KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

# The kit's "sorry: ifnone" messages come from specify blocks, which Icarus
# ignores, so they stay in the compile log.
define compile
iverilog -g2012 -DLEVEL=$(LEVEL) -DSKIVE_NO_MACRO_ACTIVITY -Pscan_shift_tb.CHAINS=$(CHAINS) -s scan_shift_tb \
  -o $(1)/scan.vvp $(CURDIR)/scan_shift_tb.sv $(2) $(MACRO_MODELS) $(KIT_MODELS) 2> $(1)/compile.log \
  || { grep -v 'sorry: ifnone' $(1)/compile.log; echo "scanshift: FAIL (no elaboration)"; exit 1; }
endef

.PHONY: check fault netlist clean

netlist: $(NETLISTS)

RUN := $(OUT)/$(SCAN)/$(LEVEL)

check: $(NETLISTS)
	mkdir -p $(RUN)
	python3 $(CURDIR)/scan_chains.py --top $(LEVEL) --args $(RUN)/lengths.args $(NETLISTS)
	$(call compile,$(RUN),$(NETLISTS))
	cd $(RUN) && vvp -n -l scan.log scan.vvp $$(cat lengths.args)

# Broken copy: the first scan input that comes from another flop is tied
# low. The lengths are still counted from the intact netlist.
FAULT := $(OUT)/$(SCAN)/$(LEVEL)-fault

fault: $(NETLISTS)
	mkdir -p $(FAULT)
	python3 $(CURDIR)/scan_chains.py --top $(LEVEL) --args $(FAULT)/lengths.args $(NETLISTS)
	sed "0,/\.SI(_[0-9]*_)/s//.SI(1'b0)/" $(firstword $(NETLISTS)) > $(FAULT)/$(LEVEL).v
	! cmp -s $(firstword $(NETLISTS)) $(FAULT)/$(LEVEL).v
	$(call compile,$(FAULT),$(FAULT)/$(LEVEL).v $(wordlist 2,9,$(NETLISTS)))
	cd $(FAULT) && if vvp -n -l scan.log scan.vvp $$(cat lengths.args); then \
	  echo "fault: FAIL (the check passed on the broken copy)"; exit 1; fi
	grep -q '^scanshift: FAIL (chain' $(FAULT)/scan.log
	@echo "fault: PASS (the check failed on the broken copy)"

clean:
	rm -rf $(OUT)

# Four-state reset check of skive_vrf in Icarus Verilog, outputs in build/xcheck

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
ROOT := $(abspath $(CURDIR)/../..)
RTL := $(ROOT)/rtl
OUT := $(ROOT)/build/xcheck
RESULTS := $(ROOT)/build/flow

# Views: rtl, or the synthesized netlist (1_2_yosys.v) of that level
TOP ?= rtl
SLICE ?= rtl
VIEW := top-$(TOP)_slice-$(SLICE)

ifneq ($(filter-out rtl netlist,$(TOP) $(SLICE)),)
$(error TOP and SLICE take rtl or netlist)
endif

TESTBENCH := $(CURDIR)/skive_vrf_xcheck.sv
SHARED_RTL := $(addprefix $(RTL)/, vrf_pkg.sv vrf_clock_gate.sv vrf_sync.sv)
TOP_RTL := $(addprefix $(RTL)/, vrf_reset_sync.sv vrf_ring_top.sv \
  vrf_dispatch.sv vrf_issue_half.sv vrf_age_matrix.sv vrf_tag_array.sv \
  vrf_select_grant.sv vrf_payload_ram.sv vrf_lane_control.sv vrf_refill.sv \
  skive_vrf.sv)
SLICE_RTL := $(addprefix $(RTL)/, vrf_bank_ram.sv vrf_bank_pair.sv \
  vrf_slice_grant.sv vrf_operand_cache.sv vrf_crossbar.sv vrf_writeback.sv \
  vrf_ring_slice.sv vrf_slice.sv)
MACRO_MODELS := $(ROOT)/sim/fakeregfile_128x64.sv $(ROOT)/sim/fakeregfile_32x46.sv

# The kit's own cell models, read in place. They come last because they set
# a timescale of their own.
KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

ifeq ($(SLICE),netlist)
SLICE_SOURCES := $(OUT)/netlist/vrf_slice.v
else
SLICE_SOURCES := $(SLICE_RTL)
endif

ifeq ($(TOP),netlist)
SOURCES := $(OUT)/netlist/skive_vrf.v $(SLICE_SOURCES)
else
SOURCES := $(TOP_RTL) $(SLICE_SOURCES)
endif

ifneq ($(TOP)$(SLICE),netlistnetlist)
SOURCES := $(SHARED_RTL) $(SOURCES)
endif

# The kit's "sorry: ifnone" messages come from specify blocks, which Icarus
# ignores, so they stay in the compile log.
define compile
mkdir -p $(1)
iverilog -g2012 -DSKIVE_NO_MACRO_ACTIVITY -s skive_vrf_xcheck -o $(1)/xcheck.vvp $(TESTBENCH) $(2) \
  $(MACRO_MODELS) $(KIT_MODELS) 2> $(1)/compile.log \
  || { grep -v 'sorry: ifnone' $(1)/compile.log; echo "xcheck: FAIL (no elaboration)"; exit 1; }
endef

.PHONY: check fault clean

check: $(SOURCES)
	$(call compile,$(OUT)/$(VIEW),$(SOURCES))
	cd $(OUT)/$(VIEW) && vvp -n -l xcheck.log xcheck.vvp

# The kit has Verilog models for RVT only, so the LVT and SLVT cells are
# renamed to their RVT twins, which have the same function.
$(OUT)/netlist/skive_vrf.v: $(RESULTS)/skive_vrf/results/asap7/skive_vrf/base/1_2_yosys.v
	mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@

$(OUT)/netlist/vrf_slice.v: $(RESULTS)/vrf_slice/results/asap7/vrf_slice/base/1_2_yosys.v
	mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@

# Broken copy of the top RTL: stage 1 of the refill valid loses its reset,
# so its power-up X reaches refill_out_valid at the first accepting edge.
FAULT := $(OUT)/fault_slice-$(SLICE)
FAULT_SOURCES := $(SHARED_RTL) $(filter-out $(RTL)/vrf_refill.sv,$(TOP_RTL)) $(SLICE_SOURCES)

fault: $(SLICE_SOURCES)
	mkdir -p $(FAULT)
	sed '/stage1_valid <= 1.b0;/d' $(RTL)/vrf_refill.sv > $(FAULT)/vrf_refill.sv
	! cmp -s $(RTL)/vrf_refill.sv $(FAULT)/vrf_refill.sv
	$(call compile,$(FAULT),$(FAULT_SOURCES) $(FAULT)/vrf_refill.sv)
	cd $(FAULT) && if vvp -n -l xcheck.log xcheck.vvp; then \
	  echo "fault: FAIL (the check passed on the broken copy)"; exit 1; fi
	grep -q '^xcheck: FAIL' $(FAULT)/xcheck.log
	grep -q 'refill_out_valid = x' $(FAULT)/xcheck.log
	@echo "fault: PASS (the check failed on the broken copy)"

clean:
	rm -rf $(OUT)

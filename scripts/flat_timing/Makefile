# Flat timing of skive_vrf with its four routed slices in sta, outputs in build/flat_timing

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
ROOT := $(abspath $(CURDIR)/../..)
OUT ?= $(ROOT)/build/flat_timing
TIME_LIMIT ?= 3600

# Routed results of both levels
SLICE_RESULTS ?= $(ROOT)/build/flow/vrf_slice/results/asap7/vrf_slice/base
TOP_RESULTS ?= $(ROOT)/build/flow/skive_vrf/results/asap7/skive_vrf/base
SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
INPUTS := $(SLICE_NETLIST) $(SLICE_SPEF) $(TOP_NETLIST) $(TOP_SPEF)

# Extra SDC files, sourced after the mode's own
EXTRA_SDC ?=

# Liberty
# The lists are taken from the platform's own configuration, with the flow's
# threshold voltages, so that they match the files the flow timed with.
PLATFORM := $(FLOW_HOME)/platforms/asap7
MACRO_LIBERTY := $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM)/lib/NLDM/fakeregfile_32x46.lib
platform_list = $(shell env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -s --no-print-directory \
  -f $(PLATFORM)/config.mk PLATFORM_DIR=$(PLATFORM) ASAP7_USE_VT="LVT RVT SLVT" \
  --eval 'list: ; @echo $$($(1))' list)
LIBERTY_slow = $(call platform_list,WC_NLDM_LIB_FILES) $(MACRO_LIBERTY)
LIBERTY_fast = $(call platform_list,BC_NLDM_LIB_FILES) $(MACRO_LIBERTY)

SESSIONS := func-slow func-fast shift-slow shift-fast

.PHONY: check fault inputs clean $(SESSIONS)

inputs:
	@missing=0; for file in $(INPUTS); do \
	  [ -r $$file ] || { echo "flat_timing: FAIL (missing $$file)"; missing=1; }; \
	done; exit $$missing

# One sta session per mode and corner, all four at once. The summary holds
# the figures of every session that could measure them, even when the check
# fails.
check: inputs
	mkdir -p $(OUT)
	rm -rf $(OUT)/summary.txt $(addprefix $(OUT)/,$(SESSIONS))
	@$(MAKE) --no-print-directory -k -j4 $(SESSIONS); status=$$?; \
	for session in $(SESSIONS); do \
	  if [ -f $(OUT)/$$session/figures.txt ]; then cat $(OUT)/$$session/figures.txt; fi; \
	done > $(OUT)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "flat_timing: FAIL (figures measured: $(OUT)/summary.txt)"; exit 1; fi
	@echo "flat_timing: PASS ($(OUT)/summary.txt)"

$(SESSIONS): inputs
	@mkdir -p $(OUT)/$@
	@echo "flat_timing: $@ started, log in $(OUT)/$@/sta.log"
	@FLAT_MODE=$(word 1,$(subst -, ,$@)) FLAT_CORNER=$(word 2,$(subst -, ,$@)) \
	  FLAT_LIBERTY="$(LIBERTY_$(word 2,$(subst -, ,$@)))" \
	  FLAT_SLICE_NETLIST=$(SLICE_NETLIST) FLAT_SLICE_SPEF=$(SLICE_SPEF) \
	  FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TOP_SPEF=$(TOP_SPEF) \
	  FLAT_SDC=$(ROOT)/constraints/skive_vrf_$(word 1,$(subst -, ,$@)).sdc FLAT_EXTRA_SDC="$(EXTRA_SDC)" \
	  FLAT_OUT=$(OUT)/$@ timeout $(TIME_LIMIT) env -u SKIVE_FLOW \
	  sta -no_init -no_splash -threads 1 -exit $(CURDIR)/flat_timing.tcl > $(OUT)/$@/sta.log 2>&1; \
	status=$$?; grep -E '^(flat_timing|Error)' $(OUT)/$@/sta.log; \
	if [ $$status -eq 124 ]; then echo "flat_timing: FAIL ($@ timed out after $(TIME_LIMIT) s)"; \
	elif [ $$status -ne 0 ] && ! grep -q '^flat_timing: FAIL' $(OUT)/$@/sta.log; then \
	  echo "flat_timing: FAIL ($@: sta stopped with status $$status, see $(OUT)/$@/sta.log)"; fi; \
	exit $$status

# The same sessions with core_clk overconstrained must fail setup in the
# functional mode at the slow corner, and with both scan enables given too
# late an input delay they must fail the setup of each in the shift mode.
FAULT := $(OUT)/fault

fault: inputs
	@if $(MAKE) --no-print-directory check OUT=$(FAULT) \
	  EXTRA_SDC=$(ROOT)/tests/cases/flat_timing/core_clk_uncertainty.sdc; then \
	  echo "fault: FAIL (the check passed with core_clk overconstrained)"; exit 1; fi
	@grep -q '^flat_timing: FAIL (func slow: setup slack' $(FAULT)/func-slow/sta.log \
	  || { echo "fault: FAIL (the check did not fail on func slow setup)"; exit 1; }
	@echo "fault: PASS (the check failed on setup with core_clk overconstrained)"
	@if $(MAKE) --no-print-directory check OUT=$(FAULT)_scan_en \
	  EXTRA_SDC=$(ROOT)/tests/cases/flat_timing/scan_en_late.sdc; then \
	  echo "fault: FAIL (the check passed with the scan enables too late for the shift period)"; exit 1; fi
	@grep -q '^flat_timing: FAIL (.*scan en setup slack' $(FAULT)_scan_en/shift-slow/sta.log \
	  || { echo "fault: FAIL (the check did not fail on scan_en setup in the shift mode)"; exit 1; }
	@grep -q '^flat_timing: FAIL (.*scan ring en setup slack' $(FAULT)_scan_en/shift-slow/sta.log \
	  || { echo "fault: FAIL (the check did not fail on scan_ring_en setup in the shift mode)"; exit 1; }
	@echo "fault: PASS (the check failed on the setup of both scan enables when they come too late)"

clean:
	rm -rf $(OUT)

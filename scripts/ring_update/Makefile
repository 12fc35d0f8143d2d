# Ring update runs of vrf_ring_top in Verilator, outputs in build/ring_update

SHELL := /bin/bash
ROOT := $(abspath $(CURDIR)/../..)
OUT ?= $(ROOT)/build/ring_update
JOBS ?= 2
TESTS := two_updates plain
SEEDS ?= 200

RING_TOP ?= $(ROOT)/rtl/vrf_ring_top.sv
RTL = $(ROOT)/rtl/vrf_sync.sv $(RING_TOP)
TOP := $(CURDIR)/skive_vrf_ring_update.sv

define build
mkdir -p $(1)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j $(JOBS) -CFLAGS -O1 \
  --top-module skive_vrf_ring_update --Mdir $(1)/obj -o bench $(3) \
  $(2) $(TOP) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; echo "ring_update: FAIL (no build)"; exit 1; }
endef

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL.
# Verilator's closing report starts with '- ' and is left out.
define run
cd $(ROOT) && timeout 60 $(1)/obj/bench +verilator+seed+1 +test=$(2) > $(1)/$(2).log 2>&1; \
  grep -E '^BENCH (PASS|FAIL)' $(1)/$(2).log | head -5; \
  ! grep -q '^BENCH FAIL' $(1)/$(2).log && [ "$$(grep -v '^- ' $(1)/$(2).log | tail -n 1)" = "BENCH PASS" ]
endef

# Power-up: the case, then SEEDS runs from random flop values
define power_up
cd $(ROOT) && timeout 60 $(1)/obj/bench +verilator+seed+1 +test=power_up +case > $(1)/power_up_case.log 2>&1; \
  grep -E '^BENCH (PASS|FAIL)' $(1)/power_up_case.log | head -5; \
  ! grep -q '^BENCH FAIL' $(1)/power_up_case.log \
  && [ "$$(grep -v '^- ' $(1)/power_up_case.log | tail -n 1)" = "BENCH PASS" ] || exit 1; \
  failed=0; for seed in $$(seq 1 $(SEEDS)); do \
    log=$(1)/power_up_seed$$seed.log; \
    timeout 60 $(1)/obj/bench +verilator+rand+reset+2 +verilator+seed+$$seed +test=power_up > $$log 2>&1; \
    if grep -q '^BENCH FAIL' $$log || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
      failed=$$((failed + 1)); grep -m 1 '^BENCH FAIL' $$log; \
    fi; \
  done; \
  echo "power_up: $$failed of $(SEEDS) random starts failed"; [ $$failed -eq 0 ]
endef

.PHONY: check fault clean

check:
	$(call build,$(OUT)/rtl,$(RTL))
	@status=0; for test in $(TESTS); do \
	  if $(call run,$(OUT)/rtl,$$test); then echo "ring_update: $$test PASS"; \
	  else echo "ring_update: $$test FAIL ($(OUT)/rtl/$$test.log)"; status=1; fi; \
	done; \
	if ($(call power_up,$(OUT)/rtl)); then echo "ring_update: power_up PASS"; \
	else echo "ring_update: power_up FAIL ($(OUT)/rtl/power_up_*.log)"; status=1; fi; \
	exit $$status

# Two old copies of the core side must fail. The first loads applied from
# held at the first edge after a core reset, so two_updates must fail in its
# held-stability check. The second does not load the defaults into the
# core-side copy during a ring reset, so power_up must fail on its case.
# The first has no core-side copy for the power-up case to set.
FAULT := $(OUT)/fault
FAULT_PATCHES := pending_samples_held power_up_copy

define fault_build
rm -rf $(FAULT)/$(1)/src
mkdir -p $(FAULT)/$(1)/src
cp $(ROOT)/rtl/vrf_ring_top.sv $(FAULT)/$(1)/src/
patch -d $(FAULT)/$(1)/src -p0 --forward --no-backup-if-mismatch < $(ROOT)/tests/cases/ring_update/$(1).patch \
  > $(FAULT)/$(1)/patch.log 2>&1 \
  || { cat $(FAULT)/$(1)/patch.log; echo "ring_update: fault FAIL ($(1).patch does not apply)"; exit 1; }
$(call build,$(FAULT)/$(1),$(ROOT)/rtl/vrf_sync.sv $(FAULT)/$(1)/src/vrf_ring_top.sv,$(2))
endef

fault:
	$(call fault_build,pending_samples_held,-DNO_HELD_CORE)
	@if $(call run,$(FAULT)/pending_samples_held,two_updates); then \
	  echo "ring_update: fault FAIL (two_updates passed on the old copy)"; exit 1; \
	elif ! grep -q '^BENCH FAIL held stability' $(FAULT)/pending_samples_held/two_updates.log; then \
	  echo "ring_update: fault FAIL (two_updates failed, but not in its held-stability check)"; exit 1; \
	else echo "ring_update: fault two_updates PASS (failed on the old copy)"; fi
	$(call fault_build,power_up_copy)
	@if ($(call power_up,$(FAULT)/power_up_copy)); then \
	  echo "ring_update: fault FAIL (power_up passed on the copy without defaults)"; exit 1; \
	elif ! grep -q '^BENCH FAIL power_up after the release: ports 100' $(FAULT)/power_up_copy/power_up_case.log; then \
	  echo "ring_update: fault FAIL (power_up failed, but not on the power-on held value)"; exit 1; \
	else echo "ring_update: fault power_up PASS (failed on the copy without defaults)"; fi

clean:
	rm -rf $(OUT)

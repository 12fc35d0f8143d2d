# Ring update runs of vrf_ring_top in Verilator, outputs in build/ring_update

SHELL := /bin/bash
ROOT := $(abspath $(CURDIR)/../..)
OUT ?= $(ROOT)/build/ring_update
JOBS ?= 2
TESTS := two_updates plain

RING_TOP ?= $(ROOT)/rtl/vrf_ring_top.sv
RTL = $(ROOT)/rtl/vrf_sync.sv $(RING_TOP)
TOP := $(CURDIR)/skive_vrf_ring_update.sv

define build
mkdir -p $(1)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j $(JOBS) -CFLAGS -O1 \
  --top-module skive_vrf_ring_update --Mdir $(1)/obj -o bench \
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

.PHONY: check fault clean

check:
	$(call build,$(OUT)/rtl,$(RTL))
	@status=0; for test in $(TESTS); do \
	  if $(call run,$(OUT)/rtl,$$test); then echo "ring_update: $$test PASS"; \
	  else echo "ring_update: $$test FAIL ($(OUT)/rtl/$$test.log)"; status=1; fi; \
	done; exit $$status

# The old core side loads applied from held at the first edge after a core
# reset, so two_updates must fail in its held-stability check.
FAULT := $(OUT)/fault
PATCH := $(ROOT)/tests/cases/ring_update/pending_samples_held.patch

fault:
	rm -rf $(FAULT)/src
	mkdir -p $(FAULT)/src
	cp $(ROOT)/rtl/vrf_ring_top.sv $(FAULT)/src/
	patch -d $(FAULT)/src -p0 --forward --no-backup-if-mismatch < $(PATCH) > $(FAULT)/patch.log 2>&1 \
	  || { cat $(FAULT)/patch.log; echo "ring_update: fault FAIL (patch does not apply)"; exit 1; }
	$(call build,$(FAULT),$(ROOT)/rtl/vrf_sync.sv $(FAULT)/src/vrf_ring_top.sv)
	@if $(call run,$(FAULT),two_updates); then \
	  echo "ring_update: fault FAIL (two_updates passed on the old copy)"; exit 1; \
	elif ! grep -q '^BENCH FAIL held stability' $(FAULT)/two_updates.log; then \
	  echo "ring_update: fault FAIL (two_updates failed, but not in its held-stability check)"; exit 1; \
	else echo "ring_update: fault two_updates PASS (failed on the old copy)"; fi

clean:
	rm -rf $(OUT)

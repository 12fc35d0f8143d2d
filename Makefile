# Skive-VRF build, checks and hand-off views

SHELL := /bin/bash
NUM_CORES ?= 6
SIGNOFF_JOBS ?= 8
OUT := build/signoff

.PHONY: check lock bench mutants coverage early floorplan-check \
	model slice top views signoff clean

# CI: source checks, the slice placed, early sign-off at both levels
check: lock bench slice-place early floorplan-check

lock:
	signoff lock

bench:
	signoff run signoff/vrf_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(OUT)/vrf_slice.bench
	signoff run signoff/skive_vrf.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(OUT)/skive_vrf.bench

mutants:
	signoff run signoff/skive_vrf.toml -j $(SIGNOFF_JOBS) --only mutants --out $(OUT)/skive_vrf.mutants

coverage:
	signoff run signoff/skive_vrf.toml -j $(SIGNOFF_JOBS) --only coverage --out $(OUT)/skive_vrf.coverage

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Flow
slice-synth slice-floorplan slice-place slice-abstract slice-report slice-image \
top-synth top-floorplan top-place top-report top-image:
	$(MAKE) -C flow $@ NUM_CORES=$(NUM_CORES)

slice: slice-place
top: top-place

early: slice-place
	signoff run signoff/vrf_slice.toml -j $(SIGNOFF_JOBS) --early build/flow/vrf_slice/results/asap7/vrf_slice/base/3_place.odb
	signoff run signoff/skive_vrf.toml -j $(SIGNOFF_JOBS) --early build/flow/skive_vrf/results/asap7/skive_vrf/base/1_synth.v

SLICE_PLACED := build/flow/vrf_slice/results/asap7/vrf_slice/base/3_place.odb

floorplan-check: slice-place
	CHECK_LEVEL=vrf_slice CHECK_ODB=$(SLICE_PLACED) CHECK_CONFIG=flow/vrf_slice/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# The check must fail on a slice with a turned macro and a cut scan link.
floorplan-check-fault: slice-place
	FAULT_ODB=build/floorplan_fault.odb openroad -exit -no_init -no_splash tests/faults/turn_macro.tcl
	! CHECK_LEVEL=vrf_slice CHECK_ODB=build/floorplan_fault.odb CHECK_CONFIG=flow/vrf_slice/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

clean:
	rm -rf build/flow build/signoff

# Skive-VRF build, checks and hand-off views

SHELL := /bin/bash
# The routers' results depend on their thread count, so each level's flow
# runs at a fixed count: 8 for the slice, 12 for the top and its ECO.
NUM_CORES ?= 8
TOP_CORES ?= 12
SIGNOFF_JOBS ?= 8
OUT := build/signoff
SLICE_RESULTS := build/flow/vrf_slice/results/asap7/vrf_slice/base
TOP_RESULTS := build/flow/skive_vrf/results/asap7/skive_vrf/base
SLICE_PLACED := $(SLICE_RESULTS)/3_place.odb
TOP_PLACED := $(TOP_RESULTS)/3_place.odb

.PHONY: check lock bench early floorplan-check floorplan-check-fault model \
	slice top xcheck late-capture ring-update scanshift scanshift-eco flat-timing flat-timing-eco targets targets-eco signoff eco-src eco-synth eco-patch eco-route eco-count handoff clean

# Landing checks: sources, bench, coverage and mutants at both levels, the
# slice placed, its floorplan and scan targets, early sign-off at both levels
check: lock bench floorplan-check floorplan-check-fault early ring-update

lock:
	signoff lock

bench:
	signoff run signoff/skive_vrf.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(OUT)/skive_vrf.function
	signoff run signoff/vrf_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(OUT)/vrf_slice.function

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Flow
slice-synth slice-floorplan slice-place slice-abstract slice-cts slice-route slice-final \
slice-report slice-image top-synth top-floorplan top-place top-cts top-route top-final \
top-report top-image top-image-routed:
	$(MAKE) -C flow $@ NUM_CORES=$(NUM_CORES)

slice: slice-place
top: top-place

$(SLICE_PLACED):
	$(MAKE) -C flow slice-place NUM_CORES=$(NUM_CORES)

# CI stops at placement, so the top's synthesis reads the placed slice's views.
$(TOP_RESULTS)/1_2_yosys.v: $(SLICE_PLACED)
	$(MAKE) -C flow top-synth NUM_CORES=$(NUM_CORES) SLICE_VIEW_SOURCE=3_place

early: $(SLICE_PLACED) $(TOP_RESULTS)/1_2_yosys.v
	signoff run signoff/vrf_slice.toml -j $(SIGNOFF_JOBS) --early $(SLICE_PLACED)
	signoff run signoff/skive_vrf.toml -j $(SIGNOFF_JOBS) --early $(TOP_RESULTS)/1_2_yosys.v

# Floorplan and scan targets of the placed slice; the top once it is placed.
# CI accepts the slice's missed utilization only through its row in
# signoff/pending, and any other failure still stops it.
floorplan-check: $(SLICE_PLACED)
	CHECK_ACCEPT_PENDING=1 CHECK_LEVEL=vrf_slice CHECK_ODB=$(SLICE_PLACED) CHECK_CONFIG=flow/vrf_slice/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

floorplan-check-top:
	CHECK_LEVEL=skive_vrf CHECK_ODB=$(TOP_PLACED) CHECK_CONFIG=flow/skive_vrf/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	FAULT_ODB=build/floorplan_top_fault.odb openroad -exit -no_init -no_splash tests/faults/merge_copy.tcl
	! CHECK_LEVEL=skive_vrf CHECK_ODB=build/floorplan_top_fault.odb CHECK_CONFIG=flow/skive_vrf/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	@echo "floorplan check failed on the top with a merged copy, as it must"

# The check must fail on a slice with a turned macro and a cut scan link,
# pending rows or not, on a ring_clk flop whose SE is on scan_en, and on the
# slice's utilization once its row is gone.
floorplan-check-fault: $(SLICE_PLACED)
	FAULT_ODB=build/floorplan_fault.odb openroad -exit -no_init -no_splash tests/faults/turn_macro.tcl
	! CHECK_ACCEPT_PENDING=1 CHECK_LEVEL=vrf_slice CHECK_ODB=build/floorplan_fault.odb CHECK_CONFIG=flow/vrf_slice/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	@echo "floorplan check failed on the faulty slice, as it must"
	FAULT_ODB=build/floorplan_enable_fault.odb openroad -exit -no_init -no_splash tests/faults/swap_scan_enable.tcl
	set -o pipefail; ! CHECK_ACCEPT_PENDING=1 CHECK_LEVEL=vrf_slice CHECK_ODB=build/floorplan_enable_fault.odb \
	  CHECK_CONFIG=flow/vrf_slice/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl | tee build/floorplan_enable_fault.log
	grep -q "^FAIL scan: u_ring.u_collision_sync.* takes SE from 'scan_en', not scan_ring_en" build/floorplan_enable_fault.log
	@echo "floorplan check failed on a ring_clk flop on scan_en, as it must"
	grep -v '^slice_utilization\s' signoff/pending > build/pending_without_utilization
	set -o pipefail; ! CHECK_ACCEPT_PENDING=1 CHECK_PENDING=build/pending_without_utilization \
	  CHECK_LEVEL=vrf_slice CHECK_ODB=$(SLICE_PLACED) CHECK_CONFIG=flow/vrf_slice/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl | tee build/floorplan_utilization_fault.log
	grep -q '^FAIL utilization: ' build/floorplan_utilization_fault.log
	@echo "floorplan check failed on the slice's utilization without its pending row, as it must"

# Own checks: four-state power-up, late reset capture, scan shift through
# every chain
xcheck:
	$(MAKE) -C scripts/xcheck check
	$(MAKE) -C scripts/xcheck fault

# Late capture of each reset release. The synchronizer is held from a bench
# top of its own, because the sign-off bench must not reach inside dut. The
# check must fail on a wrapper that ends the resets one edge early.
late-capture:
	$(MAKE) -C scripts/late_capture check
	$(MAKE) -C scripts/late_capture fault

# Configuration update into the core domain, from a bench of its own around
# the ring's top node. The check must fail on the old copy that loads the
# held configuration at the first edge after a core reset.
ring-update:
	$(MAKE) -C scripts/ring_update check
	$(MAKE) -C scripts/ring_update fault

scanshift:
	$(MAKE) -C scripts/scanshift check LEVEL=vrf_slice
	$(MAKE) -C scripts/scanshift fault LEVEL=vrf_slice
	$(MAKE) -C scripts/scanshift check LEVEL=skive_vrf
	$(MAKE) -C scripts/scanshift fault LEVEL=skive_vrf

scanshift-eco:
	$(MAKE) -C scripts/scanshift check LEVEL=skive_vrf REVISION=eco
	$(MAKE) -C scripts/scanshift fault LEVEL=skive_vrf REVISION=eco

# Flat timing of the routed block in both modes at SS and FF; the check must
# also fail on an overconstrained clock.
flat-timing:
	$(MAKE) -C scripts/flat_timing check
	$(MAKE) -C scripts/flat_timing fault

ECO_RESULTS := build/flow/skive_vrf/results/asap7/skive_vrf/eco

flat-timing-eco:
	$(MAKE) -C scripts/flat_timing check TOP_RESULTS=$(abspath $(ECO_RESULTS)) OUT=$(abspath build/flat_timing_eco)

# Specification targets across both levels, from the routed databases, the
# flat timing summary and sign-off's drop maps
targets:
	$(MAKE) -C scripts/targets check
	$(MAKE) -C scripts/targets fault

targets-eco:
	$(MAKE) -C scripts/targets check TOP_ODB=$(abspath $(ECO_RESULTS))/6_final.odb \
	  FLAT_SUMMARY=$(abspath build/flat_timing_eco)/summary.txt TOP_IR=$(abspath $(OUT))/skive_vrf-eco/ir \
	  OUT=$(abspath build/targets_eco)

# Both levels to GDS and every sign-off check, slice first, then the ECO
# revision on the routed base
signoff: xcheck late-capture ring-update
	$(MAKE) -C flow slice-final NUM_CORES=$(NUM_CORES)
	signoff run signoff/vrf_slice.toml -j $(SIGNOFF_JOBS)
	$(MAKE) -C flow top-final NUM_CORES=$(TOP_CORES)
	signoff run signoff/skive_vrf.toml -j $(SIGNOFF_JOBS)
	$(MAKE) eco-src eco-synth eco-patch eco-route NUM_CORES=$(TOP_CORES)
	signoff run signoff/skive_vrf-eco.toml -j $(SIGNOFF_JOBS)
	$(MAKE) -k scanshift floorplan-check-top flat-timing targets eco-count scanshift-eco flat-timing-eco targets-eco

# ECO revision sources: a copy of the base with the ECO patches applied, so
# that the base RTL stays as it is
ECO_SRC := build/eco/src

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb sim doc designs constraints signoff $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < eco/model.patch
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < eco/doc.patch
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < eco/tb.patch

# ECO revision on the routed base: synthesis of the patched sources, the
# netlist patch and its check, and the patch placed and routed
eco-synth eco-patch eco-route:
	$(MAKE) -C flow $@ NUM_CORES=$(NUM_CORES)

# ECO size, frozen cells and clock wiring against the routed base, and the
# check's fault cases: 301 cells of the ECO database moved by one site, and
# the wire of one clock net without a new flop removed
ECO_BASE_ODB := $(TOP_RESULTS)/6_final.odb
ECO_ODB ?= build/flow/skive_vrf/results/asap7/skive_vrf/eco/6_final.odb

eco-count:
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_ODB=$(ECO_ODB) openroad -exit -no_init -no_splash eco/eco_count.tcl
	FAULT_SOURCE=$(ECO_ODB) FAULT_ODB=build/eco/fault_too_many.odb \
	  openroad -exit -no_init -no_splash tests/faults/eco_too_many.tcl
	! ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_ODB=build/eco/fault_too_many.odb \
	  openroad -exit -no_init -no_splash eco/eco_count.tcl
	@echo "ECO count failed on 301 moved cells, as it must"
	FAULT_SOURCE=$(ECO_ODB) FAULT_ODB=build/eco/fault_clock_reroute.odb \
	  openroad -exit -no_init -no_splash tests/faults/eco_clock_reroute.tcl
	set -o pipefail; ! ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_ODB=build/eco/fault_clock_reroute.odb \
	  openroad -exit -no_init -no_splash eco/eco_count.tcl | tee build/eco/fault_clock_reroute.log
	grep -q '^ECO COUNT FAIL: clock net .* was rerouted$$' build/eco/fault_clock_reroute.log
	@echo "ECO count failed on a rerouted clock net, as it must"

# Hand-off views of both revisions in build/handoff/REVISION: GDS, netlists,
# SPEF and timing views of both levels, and the constraints by mode. The
# ECO revision has the base's slices.
HANDOFF := build/handoff
SLICE_VIEWS := vrf_slice.lef vrf_slice_slow.lib vrf_slice_typ.lib vrf_slice_fast.lib
TOP_VIEWS := skive_vrf.lef skive_vrf_slow.lib skive_vrf_typ.lib skive_vrf_fast.lib

handoff:
	$(MAKE) -C flow top-views REVISION=base NUM_CORES=$(NUM_CORES)
	$(MAKE) -C flow top-views REVISION=eco NUM_CORES=$(NUM_CORES)
	rm -rf $(HANDOFF)
	set -e; for revision in base eco; do \
	  results=build/flow/skive_vrf/results/asap7/skive_vrf/$$revision; \
	  target=$(HANDOFF)/$$revision; \
	  mkdir -p $$target/vrf_slice; \
	  for suffix in gds v spef; do \
	    cp $$results/6_final.$$suffix $$target/skive_vrf.$$suffix; \
	    cp $(SLICE_RESULTS)/6_final.$$suffix $$target/vrf_slice/vrf_slice.$$suffix; \
	  done; \
	  cp $(addprefix $$results/,$(TOP_VIEWS)) constraints/skive_vrf_func.sdc constraints/skive_vrf_shift.sdc $$target/; \
	  cp $(addprefix $(SLICE_RESULTS)/,$(SLICE_VIEWS)) constraints/vrf_slice_func.sdc constraints/vrf_slice_shift.sdc \
	    $$target/vrf_slice/; \
	done
	ls -lR $(HANDOFF)

clean:
	rm -rf build/flow build/signoff

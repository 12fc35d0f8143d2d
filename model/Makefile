# Murphi models of the operand cache and the select loop, checked with rumur

BUILD   := ../build/model
RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16
THREADS := 2

# Variants are copies of a model with some constants changed (NAME=value).
ocache.base      := ocache
select_loop.base := select_loop

ocache_early.base := ocache
ocache_early.set  := LANES_EARLY=true REUSE_TOGGLE=false

ocache_early_nokill.base   := ocache
ocache_early_nokill.set    := LANES_EARLY=true REUSE_TOGGLE=false FILL_WAKEUP_KILL=false
ocache_early_nokill.expect := slot hit carries a stale value

select_loop_eco.base := select_loop
select_loop_eco.set  := ECO_REVISION=true REUSE_FILL_ENABLE=false REUSE_TOGGLE=false \
                        YOUNGER_CHECK=true STALL_LIMIT=3

select_loop_ecowait.base   := select_loop
select_loop_ecowait.set    := ECO_REVISION=true REUSE_FILL_ENABLE=false REUSE_TOGGLE=false STALL_LIMIT=2
select_loop_ecowait.expect := oldest ready micro-op waits too long for its grant

select_loop_starve.base   := select_loop
select_loop_starve.set    := REUSE_FILL_ENABLE=false REUSE_TOGGLE=false YOUNGER_CHECK=true
select_loop_starve.expect := younger pick cancelled in too many consecutive cycles

select_loop_dropready.base   := select_loop
select_loop_dropready.set    := CANCEL_KEEPS_READY=false
select_loop_dropready.expect := cancelled pick is not selectable next cycle

constant = $(word 1,$(subst =, ,$(1)))
setting  = $(word 2,$(subst =, ,$(1)))

.PHONY: all starvation check-models-fail early-lanes clean
.SECONDARY:
.SECONDEXPANSION:

all: $(BUILD)/ocache.pass $(BUILD)/select_loop.pass $(BUILD)/select_loop_eco.pass

starvation: $(BUILD)/select_loop_starve.fail $(BUILD)/select_loop_ecowait.fail

check-models-fail: $(BUILD)/ocache_early_nokill.fail $(BUILD)/select_loop_dropready.fail

# about four minutes
early-lanes: $(BUILD)/ocache_early.pass

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: $$($$*.base).m Makefile | $(BUILD)
	sed -e '' $(foreach c,$($*.set),-e 's/^  $(call constant,$(c)) : .*;/  $(call constant,$(c)) : $(call setting,$(c));/') $< > $@
	$(foreach c,$($*.set),grep -q '^  $(call constant,$(c)) : $(call setting,$(c));' $@ &&) true

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%
	cd $(BUILD) && ./$* > $*.log 2>&1 || { grep -v ' thread ' $*.log | tail -60; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	@echo "$*: no error, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$*.log)"
	touch $@

# Rumur exits with 1 on an error. The run must fail, and on the expected property.
$(BUILD)/%.fail: $(BUILD)/%
	cd $(BUILD) && { ./$* > $*.log 2>&1; test $$? -eq 1; }
	grep -q '$($*.expect)' $(BUILD)/$*.log
	@echo "$*: failed as expected ($($*.expect))"
	touch $@

clean:
	rm -rf $(BUILD)

# dmc_sched build; the tool invocations live in tools/

SHELL := /bin/bash
BUILD ?= build
CONFIG := signoff/dmc_sched.toml
SIGNOFF_THREADS ?= 14

.PHONY: all ci lock bench early signoff signoff-scripts picture macro-views clean eco-src

all: place

# release 1.1: the frozen sources of release 1.0 with the patches of eco/ applied, in a copy
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model macros tests

eco-src: $(ECO_SRC)/applied

$(BUILD)/eco/src.sum: flow-force
	@mkdir -p $(dir $@) && find $(ECO_COPIED) eco -type f | sort | xargs sha256sum > $@.new && \
		if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_SRC)/applied: $(BUILD)/eco/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

include tools/flow.mk
include tools/xcheck.mk
include tools/scan_flush.mk
include tools/targets.mk
include tools/views.mk
include tools/eco.mk
-include model/murphi/model.mk

lock:
	signoff lock


# register file view for sign-off, with the specification's power in place of the kit's placeholder
MACRO_VIEW := $(BUILD)/macros/fakeregfile_32x46.lib
macro-views: $(MACRO_VIEW)

$(MACRO_VIEW): $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib scripts/macro_power_view.py
	mkdir -p $(dir $@)
	python3 scripts/macro_power_view.py $< $@

# testbench on the RTL with its coverage and mutants, and the lock and design checks
bench: $(MACRO_VIEW)
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/bench

# constraints and taps of the placed design
early: $(PLACED_DEF) $(MACRO_VIEW)
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(FLOW_THREADS) --out $(BUILD)/signoff/early

# what every landing must pass
ci: bench place check-floorplan place-timing equivalence-place early xcheck xcheck-netlist scan-flush scan-flush-broken \
	gating-share vt-share utilization target-cases clock-report clock-cases

clean:
	rm -rf $(BUILD)/*

# the whole sign-off on the routed layout, then the project's own checks of it
SIGNOFF_OUT ?= $(BUILD)/signoff/full
SIGNOFF_FLAGS ?=
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
signoff: $(FINAL_GDS) $(MACRO_VIEW)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD)/signoff_run.log; \
		status=$${PIPESTATUS[0]}; $(MAKE) --no-print-directory signoff-scripts || status=1; \
		$(MAKE) --no-print-directory views VIEWS_SIGNOFF=$(abspath $(SIGNOFF_OUT)) || status=1; exit $$status

signoff-scripts: $(FINAL_GDS)
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(abspath $(FINAL_ODB)) CLOCK_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/SS.spef
	$(MAKE) --no-print-directory gating-share vt-share utilization TARGET_DB=$(abspath $(FINAL_ODB))
	$(MAKE) --no-print-directory scan-flush SCAN_DATABASE=$(abspath $(FINAL_ODB))
	$(MAKE) --no-print-directory xcheck xcheck-netlist

# floorplan picture of the routed layout without its wiring, or of another stage with LAYOUT=
LAYOUT ?= $(FINAL_DEF)
PICTURE ?= $(BUILD)/pictures/dmc_sched_floorplan.png
picture: $(LAYOUT)
	mkdir -p $(dir $(PICTURE))
	$${PYTHON_EXE:-python3} scripts/floorplan_picture.py $(LAYOUT) $(PLATFORM_DIR)/lef $(PICTURE) 480

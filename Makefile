# dmc_sched build; the tool invocations live in tools/

SHELL := /bin/bash
BUILD ?= build
CONFIG := signoff/dmc_sched.toml
SIGNOFF_THREADS ?= 14

.PHONY: all ci lock bench early signoff signoff-scripts eco-signoff-scripts eco-frozen-check picture macro-views clean eco-src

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

# The whole sign-off of release 1.0 on its routed layout and of release 1.1, the ECO laid on it,
# each followed by the project's own checks of that layout, then the hand-off views of release 1.1
SIGNOFF_OUT ?= $(BUILD)/signoff/full
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/eco
ECO_CONFIG := signoff/dmc_sched_eco.toml
SIGNOFF_FLAGS ?=
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
signoff: $(FINAL_GDS) $(MACRO_VIEW)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD)/signoff_run.log; \
		status=$${PIPESTATUS[0]}; $(MAKE) --no-print-directory signoff-scripts || status=1; \
		$(MAKE) --no-print-directory eco-final eco-netlist-check eco-frozen-check || status=1; \
		signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(ECO_SIGNOFF_OUT) 2>&1 \
			| tee $(BUILD)/signoff_eco_run.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
		$(MAKE) --no-print-directory eco-signoff-scripts || status=1; \
		$(MAKE) --no-print-directory views FLOW_RESULTS=$(abspath $(ECO_RESULTS)) VIEWS_CHAIN_LIST=$(abspath $(ECO_CHAINS)) \
			VIEWS_SIGNOFF=$(abspath $(ECO_SIGNOFF_OUT)) || status=1; exit $$status

signoff-scripts: $(FINAL_GDS)
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(abspath $(FINAL_ODB)) CLOCK_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/SS.spef
	$(MAKE) --no-print-directory gating-share vt-share utilization TARGET_DB=$(abspath $(FINAL_ODB))
	$(MAKE) --no-print-directory scan-flush SCAN_DATABASE=$(abspath $(FINAL_ODB))
	$(MAKE) --no-print-directory xcheck xcheck-netlist

# The ECO's [frozen] table names every cell that the stage removed and every register that it
# added. It is committed for the sign-off run and must equal the one that this layout gives.
ECO_FROZEN := signoff/dmc_sched_eco_frozen.toml
eco-frozen-check: $(ECO_GDS)
	python3 scripts/eco/frozen_table.py $(ECO_REPORTS)/eco.txt $(ECO_PATCH) $(BUILD)/eco/frozen.toml
	cmp $(BUILD)/eco/frozen.toml $(ECO_FROZEN) || { echo "$(ECO_FROZEN) differs from the one this layout gives"; exit 1; }

# the same checks of the ECO layout, its patched RTL and its synthesized netlist
ECO_TARGET_ENV = TARGETS_WORK=$(abspath $(BUILD))/targets_eco
eco-signoff-scripts: $(ECO_GDS)
	$(MAKE) --no-print-directory clock-report $(ECO_TARGET_ENV) CLOCK_DB=$(abspath $(ECO_RESULTS))/6_final.odb \
		CLOCK_SPEF=$(abspath $(ECO_SIGNOFF_OUT))/parasitics/SS.spef
	$(MAKE) --no-print-directory gating-share vt-share utilization $(ECO_TARGET_ENV) TARGET_DB=$(abspath $(ECO_RESULTS))/6_final.odb
	$(MAKE) --no-print-directory scan-flush SCAN_DATABASE=$(abspath $(ECO_RESULTS))/6_final.odb \
		SCAN_CHAIN_LIST=$(abspath $(ECO_CHAINS)) SCAN_FLUSH_DIR=$(abspath $(BUILD))/scan_flush_eco
	$(MAKE) --no-print-directory xcheck xcheck-netlist XCHECK_DIR=$(abspath $(BUILD))/xcheck_eco \
		XCHECK_RTL="$(ECO_RTL)" XCHECK_NETLIST=$(ECO_NETLIST)

# floorplan picture of the routed layout without its wiring, or of another stage with LAYOUT=
LAYOUT ?= $(FINAL_DEF)
PICTURE ?= $(BUILD)/pictures/dmc_sched_floorplan.png
picture: $(LAYOUT)
	mkdir -p $(dir $(PICTURE))
	$${PYTHON_EXE:-python3} scripts/floorplan_picture.py $(LAYOUT) $(PLATFORM_DIR)/lef $(PICTURE) 480

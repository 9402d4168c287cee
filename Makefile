# dmc_sched build; the tool invocations live in tools/

SHELL := /bin/bash
BUILD ?= build
CONFIG := signoff/dmc_sched.toml
SIGNOFF_THREADS ?= 14

.PHONY: all ci lock bench eco-bench eco-directed early signoff signoff-scripts eco-signoff-scripts eco-frozen-check picture macro-views clean eco-src \
	eco-1-2-src release-1-2-signoff-scripts eco-1-3-src eco-1-3-bench release-1-3-signoff-scripts repair-directed release-1-3-proofs

all: place

# release 1.1: the frozen sources of release 1.0 with the patches of eco/ applied, in a copy
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model macros tests

eco-src: $(ECO_SRC)/applied

$(BUILD)/eco/src.sum: flow-force
	@mkdir -p $(dir $@) && find $(ECO_COPIED) eco -type f | sort | xargs sha256sum > $@.$$$$.new && \
		if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

$(ECO_SRC)/applied: $(BUILD)/eco/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# release 1.2: release 1.1's patched copy with the patches of eco/release_1_2/ applied on top
ECO_1_2_SRC := $(BUILD)/eco_1_2/src
ECO_1_2_PATCHES := $(sort $(wildcard eco/release_1_2/*.patch))

eco-1-2-src: $(ECO_1_2_SRC)/applied

$(BUILD)/eco_1_2/src.sum: $(ECO_SRC)/applied flow-force
	@mkdir -p $(dir $@) && { cd $(ECO_SRC) && find $(ECO_COPIED) -type f | sort | xargs sha256sum; cd $(CURDIR); \
		sha256sum $(ECO_1_2_PATCHES); } > $@.$$$$.new && \
		if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

$(ECO_1_2_SRC)/applied: $(BUILD)/eco_1_2/src.sum
	rm -rf $(ECO_1_2_SRC) && mkdir -p $(ECO_1_2_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(ECO_1_2_SRC)/
	for patch in $(ECO_1_2_PATCHES); do patch -s -d $(ECO_1_2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# release 1.3: release 1.1's patched copy with the repairs of eco/release_1_3/ applied on top.
# Release 1.2's patches are not part of it.
ECO_1_3_SRC := $(BUILD)/eco_1_3/src
ECO_1_3_PATCHES := $(sort $(wildcard eco/release_1_3/*.patch))
ECO_1_3_RTL = $(abspath $(ECO_1_3_SRC))/rtl/dmc_pkg.sv $(filter-out %/dmc_pkg.sv,$(sort $(wildcard $(abspath $(ECO_1_3_SRC))/rtl/*.sv)))

eco-1-3-src: $(ECO_1_3_SRC)/applied

$(BUILD)/eco_1_3/src.sum: $(ECO_SRC)/applied flow-force
	@mkdir -p $(dir $@) && { cd $(ECO_SRC) && find $(ECO_COPIED) -type f | sort | xargs sha256sum; cd $(CURDIR); \
		sha256sum $(ECO_1_3_PATCHES); } > $@.$$$$.new && \
		if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

$(ECO_1_3_SRC)/applied: $(BUILD)/eco_1_3/src.sum
	rm -rf $(ECO_1_3_SRC) && mkdir -p $(ECO_1_3_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(ECO_1_3_SRC)/
	for patch in $(ECO_1_3_PATCHES); do patch -s -d $(ECO_1_3_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

include tools/flow.mk
include tools/xcheck.mk
include tools/scan_flush.mk
include tools/targets.mk
include tools/views.mk
include tools/eco.mk
include tools/deadline.mk
include tools/repair.mk
include tools/measure.mk
-include model/murphi/model.mk

# release 1.2 laid out anew: its patched copy through the release's flow, on the same outline and with
# the same scripts. The new registers need a 29th mclk chain, so aclk and pclk keep one chain each,
# and the clock balance pads no tap past the latest one.
RELEASE_1_2_FLOW = FLOW_VARIANT=release_1_2 RTL_FILES="$(ECO_1_2_RTL)" FLOW_SETTINGS='SCAN_CHAINS="mclk 30 aclk 1 pclk 1" CLOCK_PAD_BELOW_LATEST=1'

.PHONY: release-1-2-place release-1-2-final
release-1-2-place: $(ECO_1_2_SRC)/applied
	$(MAKE) --no-print-directory place $(RELEASE_1_2_FLOW)
release-1-2-final: $(ECO_1_2_SRC)/applied
	$(MAKE) --no-print-directory final $(RELEASE_1_2_FLOW)

# The file list names the patched copy, so it is read only once a target's prerequisites have made
# that copy: each use sits in a recipe of its own.
.PHONY: release-1-2-views
release-1-2-views: release-1-2-final
	$(MAKE) --no-print-directory views $(RELEASE_1_2_FLOW) VIEWS_SIGNOFF=$(abspath $(ECO_1_2_SIGNOFF_OUT))

# release 1.3 laid out anew on release 1.1's outline by the release's flow, with release 1.2's chain
# split and clock balance setting
RELEASE_1_3_FLOW = FLOW_VARIANT=release_1_3 RTL_FILES="$(ECO_1_3_RTL)" FLOW_SETTINGS='SCAN_CHAINS="mclk 30 aclk 1 pclk 1" CLOCK_PAD_BELOW_LATEST=1'

.PHONY: release-1-3-place release-1-3-final release-1-3-views
release-1-3-place: $(ECO_1_3_SRC)/applied
	$(MAKE) --no-print-directory place $(RELEASE_1_3_FLOW)
release-1-3-final: $(ECO_1_3_SRC)/applied
	$(MAKE) --no-print-directory final $(RELEASE_1_3_FLOW)
release-1-3-views: release-1-3-final
	$(MAKE) --no-print-directory views $(RELEASE_1_3_FLOW) VIEWS_SIGNOFF=$(abspath $(ECO_1_3_SIGNOFF_OUT))

lock:
	signoff lock


# register file view for sign-off, with the specification's power in place of the kit's placeholder
MACRO_VIEW := $(BUILD)/macros/fakeregfile_32x46.lib
macro-views: $(MACRO_VIEW)

$(MACRO_VIEW): $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib scripts/macro_power_view.py
	mkdir -p $(dir $@)
	python3 scripts/macro_power_view.py $< $@

# testbench on the RTL with its coverage and mutants, and the lock and design checks
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench: $(MACRO_VIEW)
	signoff run $(CONFIG) --only $(BENCH_CHECKS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/bench

# the same on the patched copy of release 1.1
ECO_CONFIG := signoff/dmc_sched_eco.toml
ECO_BENCH_OUT ?= $(BUILD)/signoff/eco_bench
eco-bench: $(ECO_SRC)/applied $(MACRO_VIEW)
	signoff run $(ECO_CONFIG) --only $(BENCH_CHECKS) -j $(SIGNOFF_THREADS) --out $(ECO_BENCH_OUT)

# the same on release 1.2's patched copy, beside release 1.1's
ECO_1_2_BENCH_OUT ?= $(BUILD)/signoff/eco_1_2_bench
eco-1-2-bench: $(ECO_1_2_SRC)/applied $(MACRO_VIEW)
	signoff run signoff/dmc_sched_eco_1_2.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_THREADS) --out $(ECO_1_2_BENCH_OUT)

# the same on release 1.3's patched copy
ECO_1_3_BENCH_OUT ?= $(BUILD)/signoff/eco_1_3_bench
eco-1-3-bench: $(ECO_1_3_SRC)/applied $(MACRO_VIEW)
	signoff run signoff/dmc_sched_eco_1_3.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_THREADS) --out $(ECO_1_3_BENCH_OUT)

# Mutant 94 of the sign-off draw changes no port: k-induction on release 1.2's channel core, and the
# same proof on a copy whose request register takes the inverted epoch, which must end in a
# counterexample. The base case reaches a pop only at depth 16, so that copy is run there.
MUTANT_PROOFS := $(BUILD)/mutants
mutant-proofs: $(ECO_1_2_SRC)/applied
	scripts/mutants/prove.sh request_epoch $(ECO_1_2_SRC) $(MUTANT_PROOFS)/request_epoch
	rm -rf $(MUTANT_PROOFS)/inverted_src && cp -r $(ECO_1_2_SRC) $(MUTANT_PROOFS)/inverted_src
	sed -i 's/request_epoch <= ing_epoch;/request_epoch <= ~ing_epoch;/' $(MUTANT_PROOFS)/inverted_src/rtl/dmc_channel_core.sv
	grep -q 'request_epoch <= ~ing_epoch;' $(MUTANT_PROOFS)/inverted_src/rtl/dmc_channel_core.sv
	PROOF_DEPTH=16 scripts/mutants/prove.sh request_epoch $(MUTANT_PROOFS)/inverted_src $(MUTANT_PROOFS)/inverted \
		> $(MUTANT_PROOFS)/inverted.log 2>&1; test $$? -ne 0 && grep -q "returned FAIL for basecase" $(MUTANT_PROOFS)/inverted.log

# Mutant 95 of release 1.3's draw loads the request register's epoch at every edge, the edit of
# release 1.2's mutant 94, so the same proof and its inverted copy run on release 1.3's channel core.
MUTANT_PROOFS_1_3 := $(BUILD)/mutants_1_3
release-1-3-proofs: $(ECO_1_3_SRC)/applied
	scripts/mutants/prove.sh request_epoch $(ECO_1_3_SRC) $(MUTANT_PROOFS_1_3)/request_epoch
	rm -rf $(MUTANT_PROOFS_1_3)/inverted_src && cp -r $(ECO_1_3_SRC) $(MUTANT_PROOFS_1_3)/inverted_src
	sed -i 's/request_epoch <= ing_epoch;/request_epoch <= ~ing_epoch;/' $(MUTANT_PROOFS_1_3)/inverted_src/rtl/dmc_channel_core.sv
	grep -q 'request_epoch <= ~ing_epoch;' $(MUTANT_PROOFS_1_3)/inverted_src/rtl/dmc_channel_core.sv
	PROOF_DEPTH=16 scripts/mutants/prove.sh request_epoch $(MUTANT_PROOFS_1_3)/inverted_src $(MUTANT_PROOFS_1_3)/inverted \
		> $(MUTANT_PROOFS_1_3)/inverted.log 2>&1; test $$? -ne 0 && grep -q "returned FAIL for basecase" $(MUTANT_PROOFS_1_3)/inverted.log

# constraints and taps of the placed design
early: $(PLACED_DEF) $(MACRO_VIEW)
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(FLOW_THREADS) --out $(BUILD)/signoff/early

# What every landing must pass. Each step logs to build/ci/STEP.log with its time, processor time
# and exit status, and steps that share no files run side by side. The thread counts are set by what
# each step keeps busy: a testbench build asks for four threads and mostly waits on one file, and the
# equivalence search keeps about two busy whatever it is given.
CI_DIR := $(BUILD)/ci
CI_STEPS := macro-views eco-src eco-1-3-src eco-1-3-bench eco-1-3-coverage eco-1-3-mutants eco-directed repair-directed \
	release-1-3-proofs \
	release-design eco-design synth floorplan place check-floorplan place-timing equivalence-place early cts \
	clock-report targets scan-flush xcheck xcheck-netlist
CI_STEP = scripts/ci_step.sh $(CI_DIR)
CI_MAKE = $(MAKE) --no-print-directory -j1
CI_FLOW_THREADS ?= 4

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && date +%s > $(CI_DIR)/start
	@echo "ci: $$(nproc) cores, load average $$(cut -d ' ' -f 1-3 /proc/loadavg) at the start"
	@$(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) $(addprefix ci-,$(CI_STEPS)); status=$$?; \
		scripts/ci_summary.sh $(CI_DIR) $(CI_STEPS) || status=1; exit $$status

.PHONY: $(addprefix ci-,$(CI_STEPS))

# Release 1.3 ships next, so its patched copy gets the testbench, coverage and mutants, in three runs
# that build their benches at once, the directed cases of its repairs and the proof of its mutant 95. The mutants get the most
# threads, because their simulations come last, when the other steps have ended. The sources and
# benches of releases 1.0 and 1.1 are frozen and their whole sign-offs passed, so they keep the lock
# and design checks here, with release 1.1's directed refresh-debt cases, and make signoff runs the rest.
ci-macro-views:
	@$(CI_STEP) macro-views $(CI_MAKE) macro-views
ci-eco-src:
	@$(CI_STEP) eco-src $(CI_MAKE) eco-src
ci-eco-1-3-src: ci-eco-src
	@$(CI_STEP) eco-1-3-src $(CI_MAKE) eco-1-3-src
ci-eco-1-3-bench: ci-macro-views ci-eco-1-3-src
	@$(CI_STEP) eco-1-3-bench $(CI_MAKE) eco-1-3-bench BENCH_CHECKS=lock,design,bench SIGNOFF_THREADS=5
ci-eco-1-3-coverage: ci-macro-views ci-eco-1-3-src
	@$(CI_STEP) eco-1-3-coverage $(CI_MAKE) eco-1-3-bench BENCH_CHECKS=coverage SIGNOFF_THREADS=5 \
		ECO_1_3_BENCH_OUT=$(BUILD)/signoff/eco_1_3_coverage
ci-eco-1-3-mutants: ci-macro-views ci-eco-1-3-src
	@$(CI_STEP) eco-1-3-mutants $(CI_MAKE) eco-1-3-bench BENCH_CHECKS=mutants SIGNOFF_THREADS=12 \
		ECO_1_3_BENCH_OUT=$(BUILD)/signoff/eco_1_3_mutants
ci-eco-directed:
	@$(CI_STEP) eco-directed $(CI_MAKE) eco-directed
ci-repair-directed: ci-eco-1-3-src
	@$(CI_STEP) repair-directed $(CI_MAKE) repair-directed
ci-release-1-3-proofs: ci-eco-1-3-src
	@$(CI_STEP) release-1-3-proofs $(CI_MAKE) release-1-3-proofs
ci-eco-design: ci-macro-views ci-eco-src
	@$(CI_STEP) eco-design $(CI_MAKE) eco-bench BENCH_CHECKS=lock,design SIGNOFF_THREADS=1 \
		ECO_BENCH_OUT=$(BUILD)/signoff/eco_design
ci-release-design: ci-macro-views
	@$(CI_STEP) release-design $(CI_MAKE) bench BENCH_CHECKS=lock,design SIGNOFF_THREADS=1

# Release 1.3, the release that ships, through global placement by its own flow variant and settings,
# and the checks of its placed design. The variant's file list names the patched copy, so these steps
# wait for it.
CI_FLOW = $(RELEASE_1_3_FLOW)
ci-synth: ci-eco-1-3-src
	@$(CI_STEP) synth $(CI_MAKE) synth FLOW_THREADS=$(CI_FLOW_THREADS) $(CI_FLOW)
ci-floorplan: ci-synth
	@$(CI_STEP) floorplan $(CI_MAKE) floorplan FLOW_THREADS=$(CI_FLOW_THREADS) $(CI_FLOW)
ci-place: ci-floorplan
	@$(CI_STEP) place $(CI_MAKE) place FLOW_THREADS=$(CI_FLOW_THREADS) $(CI_FLOW)

# checks of the placed design
ci-check-floorplan: ci-place
	@$(CI_STEP) check-floorplan $(CI_MAKE) check-floorplan $(CI_FLOW)
ci-place-timing: ci-place
	@$(CI_STEP) place-timing $(CI_MAKE) place-timing FLOW_THREADS=2 $(CI_FLOW)
ci-equivalence-place: ci-place
	@$(CI_STEP) equivalence-place $(CI_MAKE) equivalence-place FLOW_THREADS=8 EQUIVALENCE_BUDGET=1200 $(CI_FLOW)
ci-early: ci-place ci-macro-views
	@$(CI_STEP) early $(CI_MAKE) early FLOW_THREADS=6 CONFIG=$(ECO_1_3_CONFIG) $(CI_FLOW)
ci-targets: ci-place
	@$(CI_STEP) targets $(CI_MAKE) gating-share vt-share utilization target-cases FLOW_THREADS=1 $(CI_FLOW)
ci-scan-flush: ci-place
	@$(CI_STEP) scan-flush $(CI_MAKE) scan-flush scan-flush-broken SCAN_FLUSH_THREADS=2 $(CI_FLOW)

# the clock tree, for the insertion and skew report
ci-cts: ci-place
	@$(CI_STEP) cts $(CI_MAKE) cts FLOW_THREADS=$(CI_FLOW_THREADS) $(CI_FLOW)
ci-clock-report: ci-cts
	@$(CI_STEP) clock-report $(CI_MAKE) clock-report clock-cases FLOW_THREADS=2 $(CI_FLOW)

# reset checks on the patched RTL and its synthesized netlist
ci-xcheck: ci-eco-1-3-src
	@$(CI_STEP) xcheck $(CI_MAKE) xcheck XCHECK_THREADS=1 $(CI_FLOW) XCHECK_RTL="$(ECO_1_3_RTL)" \
		XCHECK_CASE_RTL=$(abspath $(ECO_1_3_SRC))/rtl
ci-xcheck-netlist: ci-synth
	@$(CI_STEP) xcheck-netlist $(CI_MAKE) xcheck-netlist XCHECK_THREADS=1 $(CI_FLOW)

clean:
	rm -rf $(BUILD)/*

# The whole sign-off of release 1.0 on its routed layout, of release 1.1, the ECO laid on it, and of
# release 1.3, laid out anew on the same outline, each followed by the project's own checks of that
# layout, then the hand-off views of release 1.3
SIGNOFF_OUT ?= $(BUILD)/signoff/full
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/eco
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
ECO_1_3_SIGNOFF_FLAGS ?= $(ECO_SIGNOFF_FLAGS)
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
signoff: $(FINAL_GDS) $(MACRO_VIEW)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD)/signoff_run.log; \
		status=$${PIPESTATUS[0]}; $(MAKE) --no-print-directory signoff-scripts || status=1; \
		$(MAKE) --no-print-directory eco-final eco-netlist-check eco-frozen-check || status=1; \
		signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(ECO_SIGNOFF_OUT) 2>&1 \
			| tee $(BUILD)/signoff_eco_run.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
		$(MAKE) --no-print-directory eco-signoff-scripts || status=1; \
		$(MAKE) --no-print-directory release-1-3-final || status=1; \
		signoff run $(ECO_1_3_CONFIG) $(ECO_1_3_SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(ECO_1_3_SIGNOFF_OUT) 2>&1 \
			| tee $(BUILD)/signoff_eco_1_3_run.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
		$(MAKE) --no-print-directory release-1-3-signoff-scripts || status=1; \
		$(MAKE) --no-print-directory release-1-3-views || status=1; exit $$status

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
		XCHECK_RTL="$(ECO_RTL)" XCHECK_CASE_RTL=$(abspath $(ECO_SRC))/rtl XCHECK_NETLIST=$(ECO_NETLIST)

# the same checks of release 1.2's layout, its patched RTL and its synthesized netlist
ECO_1_2_CONFIG := signoff/dmc_sched_eco_1_2.toml
ECO_1_2_SIGNOFF_OUT ?= $(BUILD)/signoff/eco_1_2
RELEASE_1_2_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/release_1_2
RELEASE_1_2_CHECKS = $(RELEASE_1_2_FLOW) TARGETS_WORK=$(abspath $(BUILD))/targets_release_1_2
release-1-2-signoff-scripts: release-1-2-final
	$(MAKE) --no-print-directory clock-report $(RELEASE_1_2_CHECKS) CLOCK_DB=$(RELEASE_1_2_RESULTS)/6_final.odb \
		CLOCK_SPEF=$(abspath $(ECO_1_2_SIGNOFF_OUT))/parasitics/SS.spef
	$(MAKE) --no-print-directory gating-share vt-share utilization $(RELEASE_1_2_CHECKS) TARGET_DB=$(RELEASE_1_2_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory scan-flush $(RELEASE_1_2_FLOW) SCAN_DATABASE=$(RELEASE_1_2_RESULTS)/6_final.odb \
		SCAN_FLUSH_DIR=$(abspath $(BUILD))/scan_flush_release_1_2
	$(MAKE) --no-print-directory xcheck xcheck-netlist $(RELEASE_1_2_FLOW) XCHECK_DIR=$(abspath $(BUILD))/xcheck_release_1_2 \
		XCHECK_RTL="$(ECO_1_2_RTL)" XCHECK_CASE_RTL=$(abspath $(ECO_1_2_SRC))/rtl

# the same checks of release 1.3's layout, its patched RTL and its synthesized netlist
ECO_1_3_CONFIG := signoff/dmc_sched_eco_1_3.toml
ECO_1_3_SIGNOFF_OUT ?= $(BUILD)/signoff/eco_1_3
RELEASE_1_3_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/release_1_3
RELEASE_1_3_CHECKS = $(RELEASE_1_3_FLOW) TARGETS_WORK=$(abspath $(BUILD))/targets_release_1_3
release-1-3-signoff-scripts: release-1-3-final
	$(MAKE) --no-print-directory clock-report $(RELEASE_1_3_CHECKS) CLOCK_DB=$(RELEASE_1_3_RESULTS)/6_final.odb \
		CLOCK_SPEF=$(abspath $(ECO_1_3_SIGNOFF_OUT))/parasitics/SS.spef
	$(MAKE) --no-print-directory gating-share vt-share utilization $(RELEASE_1_3_CHECKS) TARGET_DB=$(RELEASE_1_3_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory scan-flush $(RELEASE_1_3_FLOW) SCAN_DATABASE=$(RELEASE_1_3_RESULTS)/6_final.odb \
		SCAN_FLUSH_DIR=$(abspath $(BUILD))/scan_flush_release_1_3
	$(MAKE) --no-print-directory xcheck xcheck-netlist $(RELEASE_1_3_FLOW) XCHECK_DIR=$(abspath $(BUILD))/xcheck_release_1_3 \
		XCHECK_RTL="$(ECO_1_3_RTL)" XCHECK_CASE_RTL=$(abspath $(ECO_1_3_SRC))/rtl

# floorplan picture of the release 1.3 layout without its wiring, or of another layout with LAYOUT=
LAYOUT ?= $(RELEASE_1_3_RESULTS)/6_final.def
PICTURE ?= $(BUILD)/pictures/dmc_sched_floorplan.png
picture: $(LAYOUT)
	mkdir -p $(dir $(PICTURE))
	$${PYTHON_EXE:-python3} scripts/floorplan_picture.py $(LAYOUT) $(PLATFORM_DIR)/lef $(PICTURE) 480

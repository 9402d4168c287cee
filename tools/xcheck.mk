XCHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
XCHECK_DIR := $(XCHECK_ROOT)/build/xcheck
XCHECK_THREADS ?= 2

XCHECK_RTL := $(XCHECK_ROOT)/rtl/dmc_pkg.sv $(filter-out %/dmc_pkg.sv,$(sort $(wildcard $(XCHECK_ROOT)/rtl/*.sv)))
XCHECK_BENCH := $(XCHECK_ROOT)/macros/fakeregfile_32x46.v $(XCHECK_ROOT)/macros/ICGx1_ASAP7_75t_L.v \
	$(XCHECK_ROOT)/tests/xcheck/dmc_xcheck_tb.sv

POPPY_XCHECK = poppy sim --top dmc_xcheck_tb --timescale 1ns/1ps --seed 1 \
	--threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS)

# A start of x leaves every register and memory word unknown. A start of random:N runs the
# whole design in two states from random contents drawn with seed N, so there the testbench's
# check of each output against its reset value is what finds a reset that depends on the start.
XCHECK_STARTS := x random:1 random:2
XCHECK_PERIODS := 1.111 5.0

.PHONY: xcheck xcheck-case

xcheck: xcheck-case
	@mkdir -p $(XCHECK_DIR)
	@failed=0; \
	for period in $(XCHECK_PERIODS); do \
		for start in $(XCHECK_STARTS); do \
			log=$(XCHECK_DIR)/start_$$(echo $$start | tr -d :)_mclk_$$period.log; \
			case $$start in x) state="" ;; *) state="--two-state=$$start --two-state-module dmc_sched" ;; esac; \
			$(POPPY_XCHECK) $$state +period_ns=$$period $(XCHECK_RTL) $(XCHECK_BENCH) > $$log 2>&1; status=$$?; \
			echo "start $$start, mclk $$period ns: $$(grep -o 'XCHECK .*' $$log | head -1)"; \
			if [ $$status -ne 0 ] || ! grep -q "^XCHECK PASS" $$log; then \
				grep -m 5 "ERROR" $$log || tail -5 $$log; \
				failed=1; \
			fi; \
		done; \
	done; \
	exit $$failed

# the same check on a copy of the RTL with one control register's reset removed, which must fail
XCHECK_CASE := $(XCHECK_ROOT)/tests/cases/wck_on_no_reset.sed
XCHECK_CASE_FILE := dmc_rank_tracker.sv
XCHECK_CASE_FINDING := dfi_wck_en is unknown
XCHECK_CASE_RTL ?= $(XCHECK_ROOT)/rtl

xcheck-case:
	@rm -rf $(XCHECK_DIR)/case && mkdir -p $(XCHECK_DIR)/case
	sed -f $(XCHECK_CASE) $(XCHECK_CASE_RTL)/$(XCHECK_CASE_FILE) > $(XCHECK_DIR)/case/$(XCHECK_CASE_FILE)
	@if cmp -s $(XCHECK_CASE_RTL)/$(XCHECK_CASE_FILE) $(XCHECK_DIR)/case/$(XCHECK_CASE_FILE); then \
		echo "the case changed nothing in $(XCHECK_CASE_FILE)"; exit 1; fi
	@$(POPPY_XCHECK) $(filter-out %/$(XCHECK_CASE_FILE),$(XCHECK_RTL)) $(XCHECK_DIR)/case/$(XCHECK_CASE_FILE) \
		$(XCHECK_BENCH) > $(XCHECK_DIR)/case/run.log 2>&1; status=$$?; \
		echo "case $(notdir $(XCHECK_CASE)), which must fail: $$(grep -o 'XCHECK .*' $(XCHECK_DIR)/case/run.log | head -1)"; \
		grep -m 1 "$(XCHECK_CASE_FINDING)" $(XCHECK_DIR)/case/run.log; \
		if [ $$status -eq 0 ] || ! grep -q "$(XCHECK_CASE_FINDING)" $(XCHECK_DIR)/case/run.log; then \
			echo "the check did not find '$(XCHECK_CASE_FINDING)' in the case (exit $$status)"; exit 1; fi

# The same check on the synthesized netlist from a start of x. Gates propagate an unknown select
# or condition that an RTL if or case would resolve to one branch, so this run sees what the RTL
# run may hide.
XCHECK_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: xcheck-netlist

xcheck-netlist: $(XCHECK_NETLIST)
	@rm -rf $(XCHECK_DIR)/netlist && mkdir -p $(XCHECK_DIR)/netlist
	tclsh $(XCHECK_ROOT)/scripts/scan_flush_cells.tcl $(XCHECK_DIR)/netlist/cells.v $(PLATFORM_DIR)/verilog/stdcell \
		ICGx1_ASAP7_75t_L
	@for period in $(XCHECK_PERIODS); do \
		log=$(XCHECK_DIR)/netlist/start_x_mclk_$$period.log; \
		$(POPPY_XCHECK) -nospecify +period_ns=$$period $(XCHECK_DIR)/netlist/cells.v $(XCHECK_NETLIST) $(XCHECK_BENCH) \
			> $$log 2>&1; status=$$?; \
		echo "netlist, start x, mclk $$period ns: $$(grep -o 'XCHECK .*' $$log | head -1)"; \
		if [ $$status -ne 0 ] || ! grep -q "^XCHECK PASS" $$log; then \
			grep -m 5 "ERROR" $$log || tail -5 $$log; \
			exit 1; \
		fi; \
	done

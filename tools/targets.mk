TARGETS_WORK := $(PROJECT_DIR)/build/targets
CLOCK_DB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_SPEF ?=
TARGET_DB ?= $(FLOW_RESULTS)/3_place.odb
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

TARGET_RUN = SLOW_LIBS="$(SLOW_LIBS)" TIMING_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -threads $(FLOW_THREADS) -exit

# $(call run_target,SCRIPT,DATABASE,EXTRA_ENVIRONMENT)
run_target = mkdir -p $(TARGETS_WORK) && \
	$(3) TARGET_DB=$(2) $(TARGET_RUN) $(PROJECT_DIR)/scripts/$(1).tcl > $(TARGETS_WORK)/$(1).log 2>&1; status=$$?; \
	grep -v "^read \|^generated-by\|^\[INFO" $(TARGETS_WORK)/$(1).log; exit $$status

# $(call refuse_case,SCRIPT,DATABASE,CASE): passes only when the script gives its FAIL verdict on the spoiled database
refuse_case = mkdir -p $(TARGETS_WORK) && \
	TARGET_CASE=$(PROJECT_DIR)/tests/cases/$(3).tcl TARGET_DB=$(2) $(TARGET_RUN) $(PROJECT_DIR)/scripts/$(1).tcl \
		> $(TARGETS_WORK)/$(1)_$(3).log 2>&1; status=$$?; \
	grep "^case:\|^unmeasured\|^$(1) " $(TARGETS_WORK)/$(1)_$(3).log; \
	if [ $$status -ne 1 ] || ! grep -q "^case:" $(TARGETS_WORK)/$(1)_$(3).log \
		|| ! grep -q "^$(1) FAIL" $(TARGETS_WORK)/$(1)_$(3).log; then \
		echo "$(1) did not refuse the case $(3) (exit $$status)"; exit 1; fi

.PHONY: clock-report gating-share vt-share utilization clock-cases target-cases

# mclk insertion delay and skew by region at the slow corner, after the tree
clock-report: $(CLOCK_DB)
	$(call run_target,clock_report,$(CLOCK_DB),$(if $(CLOCK_SPEF),TARGET_SPEF=$(CLOCK_SPEF)))

gating-share: $(TARGET_DB)
	$(call run_target,gating_share,$(TARGET_DB),)

vt-share: $(TARGET_DB)
	$(call run_target,vt_share,$(TARGET_DB),)

utilization: $(TARGET_DB)
	$(call run_target,utilization,$(TARGET_DB),)

# The clock report must refuse a flop moved ahead of its gate, and the placed database, which has no tree.
clock-cases: $(CLOCK_DB) $(PLACED_ODB)
	$(call refuse_case,clock_report,$(CLOCK_DB),flop_ahead_of_gate)
	mkdir -p $(TARGETS_WORK)
	TARGET_DB=$(PLACED_ODB) $(TARGET_RUN) $(PROJECT_DIR)/scripts/clock_report.tcl > $(TARGETS_WORK)/clock_report_placed.log 2>&1; \
		status=$$?; grep "^unmeasured\|^clock_report " $(TARGETS_WORK)/clock_report_placed.log; \
		if [ $$status -ne 1 ] || ! grep -q "^unmeasured .* tree is not built" $(TARGETS_WORK)/clock_report_placed.log; then \
			echo "clock_report measured a database without a tree (exit $$status)"; exit 1; fi

target-cases: $(PLACED_ODB)
	$(call refuse_case,gating_share,$(PLACED_ODB),queue_gates_bypassed)
	$(call refuse_case,vt_share,$(PLACED_ODB),slvt_swap)
	$(call refuse_case,utilization,$(PLACED_ODB),register_files_removed)

FLOW_HOME ?= /opt/orfs/flow
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_THREADS ?= 8

DESIGN_NAME := dmc_sched
FLOW_CONFIG := $(PROJECT_DIR)/flow/config.mk
FLOW_WORK := $(PROJECT_DIR)/build/flow

# A variant lays out other sources with the same scripts, in folders of its own.
FLOW_VARIANT ?= base
variant_suffix := $(if $(filter-out base,$(FLOW_VARIANT)),_$(FLOW_VARIANT))
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
SYNTH_DIR := $(FLOW_WORK)/synth$(variant_suffix)
EQCHECK_DIR := $(FLOW_WORK)/eqcheck$(variant_suffix)
STAMP_DIR := $(FLOW_WORK)/stamps$(variant_suffix)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

RTL_FILES ?= $(PROJECT_DIR)/rtl/dmc_pkg.sv $(filter-out %/dmc_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
FUNC_SDC := $(PROJECT_DIR)/constraints/func.sdc
FLOW_SDC := $(PROJECT_DIR)/constraints/flow.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
PLACED_DEF := $(FLOW_RESULTS)/3_place.def
GATE_CASE := $(PROJECT_DIR)/tests/cases/swapped_gate_input.tcl

LAYPNR := /usr/local/bin/laypnr
FLOW_SETTINGS ?=
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(LAYPNR) FLOW_VARIANT=$(FLOW_VARIANT) \
	SYNCHRONIZER_LIST=$(SYNTH_DIR)/synchronizers.txt $(FLOW_SETTINGS)

# A stage reruns when the checksum of its inputs changes, whatever their dates.
# $(call content_stamp,STAMP,FILES) rewrites STAMP only when the checksums differ. The new sum goes
# to a file of its own shell first, because checks that run side by side recompute the same stamps.
content_stamp = mkdir -p $(dir $(1)) && \
	{ sha256sum $(2); $(3) } > $(1).$$$$.new && \
	if cmp -s $(1).$$$$.new $(1); then rm -f $(1).$$$$.new; else mv -f $(1).$$$$.new $(1); fi

FLOORPLAN_INPUTS = $(FLOW_CONFIG) $(FLOW_SDC) $(FUNC_SDC) $(PROJECT_DIR)/tools/flow.mk \
	$(addprefix $(PROJECT_DIR)/flow/,floorplan.tcl scan_swap.tcl cluster.tcl pins.tcl pin_order.cfg macros.tcl pdn.tcl)
PLACE_INPUTS = $(FLOW_CONFIG) $(addprefix $(PROJECT_DIR)/flow/,port_registers.tcl global_place.tcl scan_stitch.tcl)
CTS_INPUTS = $(FLOW_CONFIG) $(FLOW_SDC) $(FUNC_SDC) $(addprefix $(PROJECT_DIR)/flow/,pre_cts.tcl port_buffers.tcl clock_trunk.tcl clock_balance.tcl post_cts.tcl)
ROUTE_INPUTS = $(FLOW_CONFIG) $(wildcard $(PROJECT_DIR)/flow/*route*.tcl)
FINAL_INPUTS = $(FLOW_CONFIG) $(PROJECT_DIR)/flow/final_report.tcl
CTS_DB := $(FLOW_RESULTS)/4_cts.odb
GRT_DB := $(FLOW_RESULTS)/5_1_grt.odb
ROUTED_DB := $(FLOW_RESULTS)/5_route.odb
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds

.PHONY: synth floorplan place check-floorplan derive-outline eqcheck eqcheck-place place-timing flow-force

flow-force:

$(STAMP_DIR)/synth.sum: flow-force
	@$(call content_stamp,$@,$(RTL_FILES) $(FUNC_SDC) $(PROJECT_DIR)/tools/synth.tcl,gatesyn --version;)

$(STAMP_DIR)/floorplan.sum: $(SYNTH_NETLIST) flow-force
	@$(call content_stamp,$@,$(SYNTH_NETLIST) $(SYNTH_DIR)/synchronizers.txt $(FLOORPLAN_INPUTS),$(LAYPNR) -version; echo $(FLOW_SETTINGS);)

$(STAMP_DIR)/place.sum: $(FLOW_RESULTS)/2_floorplan.odb flow-force
	@$(call content_stamp,$@,$(STAMP_DIR)/floorplan.sum $(PLACE_INPUTS),)

$(STAMP_DIR)/cts.sum: $(PLACED_DEF) flow-force
	@$(call content_stamp,$@,$(STAMP_DIR)/place.sum $(CTS_INPUTS),)

$(STAMP_DIR)/grt.sum: $(CTS_DB) flow-force
	@$(call content_stamp,$@,$(STAMP_DIR)/cts.sum $(ROUTE_INPUTS),)

$(STAMP_DIR)/route.sum: $(GRT_DB) flow-force
	@$(call content_stamp,$@,$(STAMP_DIR)/grt.sum $(ROUTE_INPUTS),)

$(STAMP_DIR)/final.sum: $(ROUTED_DB) flow-force
	@$(call content_stamp,$@,$(STAMP_DIR)/route.sum $(FINAL_INPUTS),)

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sum
	mkdir -p $(SYNTH_DIR)
	cd $(SYNTH_DIR) && DESIGN_NAME=$(DESIGN_NAME) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
		SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(FLOW_THREADS) \
		gatesyn --run-record $(SYNTH_DIR)/run.json $(PROJECT_DIR)/tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep "FLOW-040" $(SYNTH_DIR)/synth.log || true

# floorplan, scan swap, macros, taps and power grid
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sum
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) do-1_synth do-floorplan

# placement through global placement, with the chains stitched
place: $(PLACED_DEF)

$(PLACED_DEF): $(STAMP_DIR)/place.sum
	$(ORFS) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) do-place
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $@' > $(FLOW_WORK)/write_def.tcl
	$(LAYPNR) -exit $(FLOW_WORK)/write_def.tcl > $(FLOW_LOGS)/3_write_def.log 2>&1

# databases that later targets name, made with their stage's DEF
$(FLOW_RESULTS)/3_place.odb $(FLOW_REPORTS)/3_scan_chains.txt: $(PLACED_DEF)
$(FLOW_RESULTS)/6_final.odb: $(FINAL_DEF)

# clock tree and timing repair against it
.PHONY: cts grt route final gds
cts: $(CTS_DB)

$(CTS_DB): $(STAMP_DIR)/cts.sum
	$(ORFS) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) SKIP_REPORT_METRICS=1 do-cts

# global and detailed routing, with fill cells
grt: $(GRT_DB)

$(GRT_DB): $(STAMP_DIR)/grt.sum
	$(ORFS) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) SKIP_REPORT_METRICS=1 do-grt

route: $(ROUTED_DB)

$(ROUTED_DB): $(STAMP_DIR)/route.sum
	$(ORFS) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) SKIP_REPORT_METRICS=1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final report, DEF and the merged GDS
final: $(FINAL_GDS)

$(FINAL_DEF): $(STAMP_DIR)/final.sum
	$(ORFS) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) do-finish

$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) do-gds

gds: $(FINAL_GDS)

# own check of the placed design against the floorplan and scan targets
CHECK_FLOORPLAN = $(FLOW_SETTINGS) PLACED_DEF=$(PLACED_DEF) FLOW_CONFIG=$(FLOW_CONFIG) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNCHRONIZER_LIST=$(SYNTH_DIR)/synchronizers.txt \
	$(LAYPNR) -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl

# each spoiled copy with the item that must fail on it
FLOORPLAN_CASES := pin_on_wrong_edge:pin_sides scan_port_unused:scan_ports regional_gate_removed:regional_gates

check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN) > $(FLOW_WORK)/check_floorplan.log 2>&1; status=$$?; \
		grep -v "^generated-by" $(FLOW_WORK)/check_floorplan.log; exit $$status
	for entry in $(FLOORPLAN_CASES); do \
		name=$${entry%%:*}; item=$${entry#*:}; log=$(FLOW_WORK)/check_floorplan_$$name.log; \
		FLOORPLAN_CASE=$(PROJECT_DIR)/tests/cases/$$name.tcl $(CHECK_FLOORPLAN) > $$log 2>&1; status=$$?; \
		grep "^case:\|FAIL" $$log; \
		if [ $$status -ne 1 ] || ! grep -q "^FAIL $$item:" $$log; then \
			echo "the check did not refuse the case $$name on $$item (exit $$status)"; exit 1; fi; \
	done

# die and core sizes that give 56% at 1.5:1 from the placed areas, for flow/config.mk
derive-outline: $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -exit $(PROJECT_DIR)/scripts/derive_outline.tcl \
		> $(FLOW_WORK)/derive_outline.log 2>&1 || { tail -20 $(FLOW_WORK)/derive_outline.log; exit 1; }
	grep -v "generated-by" $(FLOW_WORK)/derive_outline.log

# equivalence of the synthesized netlist with the RTL
EQCHECK_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

$(STAMP_DIR)/eqcheck.sum: $(SYNTH_NETLIST) flow-force
	@$(call content_stamp,$@,$(SYNTH_NETLIST) $(RTL_FILES) $(PROJECT_DIR)/tools/flow.mk,eqcheck --version;)

$(STAMP_DIR)/eqcheck-place.sum: $(PLACED_DEF) flow-force
	@$(call content_stamp,$@,$(STAMP_DIR)/place.sum $(RTL_FILES) $(PROJECT_DIR)/tools/flow.mk $(GATE_CASE),eqcheck --version;)

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs below it
# $(call eqcheck_reference,FOLDER,EXTRA_REFERENCE_OPTIONS)
eqcheck_reference = cd $$(realpath $(1)) && gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQCHECK_LIBS)) $(2) \
		-o in/reference.v --findings in/findings.txt $(RTL_FILES) > reference.log 2>&1 \
		|| { tail -20 reference.log; exit 1; }

# The stages of synthesis go with every run as hints. Without them the search must find by itself that
# each register is held inverted behind QN, and on a placed netlist it ended with no answer after 15 minutes.
# $(call eqcheck_job,FOLDER)
EQUIVALENCE_BUDGET ?= 600
eqcheck_job = cd $$(realpath $(1)) && { \
		echo "input_paths:"; \
		echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
		echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
		echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
		echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
		echo "liberty_files: [$$(printf "'%s', " $(EQCHECK_LIBS) | sed 's/, $$//')]"; \
		echo "mode: replace"; \
		echo "golden_x: free"; \
		echo "coarse_cells: true"; \
		echo "clock: ['mclk', 'aclk', 'pclk', 'scan_clk']"; \
		echo "control_rule: off"; \
		echo "constants: {scan_en: 0}"; \
		echo "reset: {mrst_n: 0, arst_n: 0, prst_n: 0}"; \
		echo "reset_cycles: 12"; \
		echo "hints: ['in/stages']"; \
		echo "threads: $(FLOW_THREADS)"; \
		echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
		echo "report_json: report.json"; \
		echo "log_file: eqcheck.log"; \
		} > job.yaml && eqcheck --config job.yaml

eqcheck: $(EQCHECK_DIR)/synth/passed

$(EQCHECK_DIR)/synth/passed: $(STAMP_DIR)/eqcheck.sum
	rm -rf $(EQCHECK_DIR)/synth && mkdir -p $(EQCHECK_DIR)/synth/in
	cp $(SYNTH_NETLIST) $(EQCHECK_DIR)/synth/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/synth/in/stages
	$(call eqcheck_reference,$(EQCHECK_DIR)/synth,)
	$(call eqcheck_job,$(EQCHECK_DIR)/synth)
	touch $@

# the placed netlist, with the scan outputs taken off both sides and the scan enable held low
# $(call write_placed_netlist,FOLDER,CASE)
write_placed_netlist = \
	echo 'read_db $(FLOW_RESULTS)/3_place.odb' \
		'$(if $(2),; source $(2))' \
		'; foreach port [[ord::get_db_block] getBTerms] { if {[string match scan_out* [$$port getName]]} { odb::dbBTerm_destroy $$port } }' \
		'; write_verilog -remove_cells {TAPCELL*} $(1)/in/netlist.v' > $(1)/write_netlist.tcl && \
	$(LAYPNR) -exit $(1)/write_netlist.tcl > $(1)/write_netlist.log 2>&1 \
		|| { tail -20 $(1)/write_netlist.log; exit 1; }

eqcheck-place: $(EQCHECK_DIR)/place/passed $(EQCHECK_DIR)/place_case/refused

$(EQCHECK_DIR)/place/passed: $(STAMP_DIR)/eqcheck-place.sum
	rm -rf $(EQCHECK_DIR)/place && mkdir -p $(EQCHECK_DIR)/place/in
	$(call write_placed_netlist,$(EQCHECK_DIR)/place,)
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/place/in/stages
	$(call eqcheck_reference,$(EQCHECK_DIR)/place,--remove-port scan_out)
	$(call eqcheck_job,$(EQCHECK_DIR)/place)
	touch $@

# the same check on a copy with one gate's inputs swapped, which must find the difference (exit 1)
$(EQCHECK_DIR)/place_case/refused: $(EQCHECK_DIR)/place/passed
	rm -rf $(EQCHECK_DIR)/place_case && mkdir -p $(EQCHECK_DIR)/place_case/in
	$(call write_placed_netlist,$(EQCHECK_DIR)/place_case,$(GATE_CASE))
	grep "^case:" $(EQCHECK_DIR)/place_case/write_netlist.log
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/place_case/in/stages
	cp $(EQCHECK_DIR)/place/in/reference.v $(EQCHECK_DIR)/place/in/reference.v.boxes $(EQCHECK_DIR)/place_case/in/
	$(call eqcheck_job,$(EQCHECK_DIR)/place_case) > $(EQCHECK_DIR)/place_case/run.log 2>&1; status=$$?; \
		grep "Verdict" $(EQCHECK_DIR)/place_case/run.log; \
		if [ $$status -ne 1 ]; then echo "the check did not refuse the netlist with swapped gate inputs (exit $$status)"; exit 1; fi
	touch $@

# placed timing at the slow corner, functional mode
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

place-timing: $(PLACED_DEF)
	SLOW_LIBS="$(SLOW_LIBS)" PLACED_ODB=$(FLOW_RESULTS)/3_place.odb TIMING_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYPNR) -threads $(FLOW_THREADS) -exit $(PROJECT_DIR)/scripts/report_place_timing.tcl \
		> $(FLOW_WORK)/place_timing.txt 2>&1
	grep "^worst\|^tns\|slack (" $(FLOW_WORK)/place_timing.txt | head -8

# tool-neutral names for the top Makefile
.PHONY: equivalence equivalence-place
equivalence: eqcheck
equivalence-place: eqcheck-place

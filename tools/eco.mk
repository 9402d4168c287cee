# release 1.1: the refresh-debt ECO, synthesized from the patched copy and laid on the routed
# database of release 1.0 by a scripted stage
ECO_WORK := $(PROJECT_DIR)/build/eco
ECO_SYNTH_DIR := $(ECO_WORK)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_RTL = $(abspath $(ECO_SRC))/rtl/dmc_pkg.sv $(filter-out %/dmc_pkg.sv,$(sort $(wildcard $(abspath $(ECO_SRC))/rtl/*.sv)))
ECO_PATCH := $(ECO_WORK)/patch.json
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/eco
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/eco
ECO_GRT := $(ECO_RESULTS)/5_1_eco_grt.odb
ECO_ROUTED := $(ECO_RESULTS)/5_route.odb
ECO_DEF := $(ECO_RESULTS)/6_final.def
ECO_GDS := $(ECO_RESULTS)/6_final.gds
ECO_CHAINS := $(ECO_REPORTS)/scan_chains.txt
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco SYNTH_NETLIST_FILES=$(SYNTH_NETLIST)

.PHONY: eco-synth eco-patch eco-layout eco-final eco-netlist-check eco-directed

$(STAMP_DIR)/eco_synth.sum: $(ECO_SRC)/applied $(SYNTH_NETLIST) flow-force
	@$(call content_stamp,$@,$(ECO_RTL) $(FUNC_SDC) $(PROJECT_DIR)/tools/synth.tcl $(SYNTH_DIR)/choices.txt,gatesyn --version;)

eco-synth: $(ECO_NETLIST)

# the release's operator choices keep the new netlist close to the one in the layout
$(ECO_NETLIST): $(STAMP_DIR)/eco_synth.sum
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SYNTH_DIR) && DESIGN_NAME=$(DESIGN_NAME) RTL_FILES="$(ECO_RTL)" SYNTH_SDC=$(FUNC_SDC) \
		SYNTH_DIR=$(ECO_SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(FLOW_THREADS) \
		SYNTH_LIKE=$(SYNTH_DIR)/choices.txt \
		gatesyn --run-record $(ECO_SYNTH_DIR)/run.json $(PROJECT_DIR)/tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep "FLOW-063\|FLOW-040" $(ECO_SYNTH_DIR)/synth.log || true

$(STAMP_DIR)/eco_patch.sum: $(ECO_NETLIST) $(FINAL_DEF) flow-force
	@$(call content_stamp,$@,$(ECO_NETLIST) $(FLOW_RESULTS)/6_final.v $(wildcard $(PROJECT_DIR)/scripts/eco/*.py) \
		$(PROJECT_DIR)/eco/rewire.json,)

eco-patch: $(ECO_PATCH)

$(ECO_PATCH): $(STAMP_DIR)/eco_patch.sum
	mkdir -p $(ECO_WORK)
	python3 $(PROJECT_DIR)/scripts/eco/netlist_patch.py --rewire $(PROJECT_DIR)/eco/rewire.json \
		$(FLOW_RESULTS)/6_final.v $(ECO_NETLIST) $@ $(SLOW_LIBS) \
		> $(ECO_WORK)/patch.log 2>&1 || { tail -20 $(ECO_WORK)/patch.log; exit 1; }
	grep -v "is the layout's\|[0-9][0-9]:[0-9][0-9]:[0-9][0-9]" $(ECO_WORK)/patch.log

$(STAMP_DIR)/eco_layout.sum: $(ECO_PATCH) flow-force
	@$(call content_stamp,$@,$(ECO_PATCH) $(FLOW_RESULTS)/6_final.odb $(FLOW_CONFIG) $(PROJECT_DIR)/flow/eco.tcl \
		$(PROJECT_DIR)/tools/eco_repair.tcl,)

$(STAMP_DIR)/eco_wires.sum: $(ECO_GRT) flow-force
	@$(call content_stamp,$@,$(STAMP_DIR)/eco_layout.sum $(FLOW_CONFIG) $(PROJECT_DIR)/flow/eco_wires.tcl,)

eco-layout: $(ECO_ROUTED)

# the stage starts from the release's final database: patch, placement and repair to global routing
$(ECO_GRT): $(STAMP_DIR)/eco_layout.sum
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(FLOW_WORK)/logs/asap7/$(DESIGN_NAME)/eco
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_release.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_release.sdc
	$(ECO_ORFS) ECO_PATCH=$(ECO_WORK)/patch.tcl ECO_REPORT=$(ECO_REPORTS)/eco.txt ECO_REPAIR_SETTINGS=$(PROJECT_DIR)/tools/eco_repair.tcl \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl run \
		> $(ECO_WORK)/layout.log 2>&1 || { grep -i "error" $(ECO_WORK)/layout.log | tail -5; exit 1; }
	grep "^cells added\|^worst slack" $(ECO_WORK)/layout.log $(ECO_REPORTS)/eco.txt || true

# detailed routing of the changed nets, with the release's other wires held
$(ECO_ROUTED): $(STAMP_DIR)/eco_wires.sum
	cp $(ECO_REPORTS)/eco.txt $(ECO_REPORTS)/eco_wires.txt
	$(ECO_ORFS) ECO_REPORT=$(ECO_REPORTS)/eco_wires.txt RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_wires.tcl run \
		> $(ECO_WORK)/wires.log 2>&1 || { grep -i "error" $(ECO_WORK)/wires.log | tail -5; exit 1; }
	grep "^wires kept\|violations are left" $(ECO_WORK)/wires.log $(ECO_REPORTS)/eco_wires.txt || true

eco-final: $(ECO_GDS)

$(ECO_DEF): $(ECO_ROUTED)
	$(ECO_ORFS) do-finish

$(ECO_GDS): $(ECO_DEF) $(ECO_CHAINS)
	$(ECO_ORFS) do-gds

# the chains as the ECO left them, traced from each scan input, in the stitch's list format
$(ECO_CHAINS): $(ECO_DEF) $(PROJECT_DIR)/flow/eco_chains.tcl
	CHAIN_DB=$(ECO_RESULTS)/6_final.odb CHAIN_LIST=$(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/base/3_scan_chains.txt \
		CHAIN_REPORT=$@ $(LAYPNR) -exit $(PROJECT_DIR)/flow/eco_chains.tcl > $(ECO_WORK)/chains.log 2>&1 \
		|| { tail -5 $(ECO_WORK)/chains.log; exit 1; }

# the ECO layout's netlist against the resynthesized patched RTL, at every register, macro and output pin
eco-netlist-check: $(ECO_DEF)
	python3 $(PROJECT_DIR)/scripts/eco/netlist_patch.py --check $(ECO_RESULTS)/6_final.v $(ECO_NETLIST) $(SLOW_LIBS) \
		> $(ECO_WORK)/netlist_check.log 2>&1; status=$$?; tail -3 $(ECO_WORK)/netlist_check.log; exit $$status

# the directed tests of the refresh debt, each alone, on release 1.0's RTL and on release 1.1's copy
eco-directed:
	VERILATE="poppy verilate" $(PROJECT_DIR)/scripts/eco_directed.sh $(BUILD)/eco/directed 3

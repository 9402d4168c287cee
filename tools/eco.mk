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

# release 1.2: the fresh-activate ECO, synthesized from release 1.1's copy with the patches of
# eco/release_1_2/ and laid on the routed database of release 1.1 by the same stage
ECO_1_2_WORK := $(PROJECT_DIR)/build/eco_1_2
ECO_1_2_SYNTH_DIR := $(ECO_1_2_WORK)/synth
ECO_1_2_NETLIST := $(ECO_1_2_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_1_2_RTL = $(abspath $(ECO_1_2_SRC))/rtl/dmc_pkg.sv $(filter-out %/dmc_pkg.sv,$(sort $(wildcard $(abspath $(ECO_1_2_SRC))/rtl/*.sv)))
ECO_1_2_KEPT := dmc_activate_deadline

.PHONY: eco-1-2-synth

$(STAMP_DIR)/eco_1_2_synth.sum: $(ECO_1_2_SRC)/applied $(SYNTH_NETLIST) flow-force
	@$(call content_stamp,$@,$(ECO_1_2_RTL) $(FUNC_SDC) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/tools/eco_synth.tcl \
		$(SYNTH_DIR)/choices.txt,echo $(ECO_1_2_KEPT); gatesyn --version;)

eco-1-2-synth: $(ECO_1_2_NETLIST)

# the release's operator choices as for release 1.1, with the new module kept whole at its ports
$(ECO_1_2_NETLIST): $(STAMP_DIR)/eco_1_2_synth.sum
	rm -rf $(ECO_1_2_SYNTH_DIR) && mkdir -p $(ECO_1_2_SYNTH_DIR)
	cd $(ECO_1_2_SYNTH_DIR) && DESIGN_NAME=$(DESIGN_NAME) RTL_FILES="$(ECO_1_2_RTL)" SYNTH_SDC=$(FUNC_SDC) \
		SYNTH_DIR=$(ECO_1_2_SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(FLOW_THREADS) \
		SYNTH_LIKE=$(SYNTH_DIR)/choices.txt SYNTH_KEEP_MODULES="$(ECO_1_2_KEPT)" \
		gatesyn --run-record $(ECO_1_2_SYNTH_DIR)/run.json $(PROJECT_DIR)/tools/eco_synth.tcl \
		> $(ECO_1_2_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(ECO_1_2_SYNTH_DIR)/synth.log; exit 1; }
	grep "FLOW-063\|FLOW-040" $(ECO_1_2_SYNTH_DIR)/synth.log || true

ECO_1_2_PATCH := $(ECO_1_2_WORK)/patch.json
ECO_1_2_REWIRE := $(PROJECT_DIR)/eco/release_1_2/rewire.json

.PHONY: eco-1-2-patch

# Release 1.1's routed layout is the start. It is built when missing and never remade from here, so
# that a change of the shared ECO scripts cannot move the layout that release 1.2 patches.
$(STAMP_DIR)/eco_1_2_patch.sum: $(ECO_1_2_NETLIST) flow-force
	@test -f $(ECO_DEF) || $(MAKE) --no-print-directory eco-final
	@$(call content_stamp,$@,$(ECO_1_2_NETLIST) $(ECO_1_2_SYNTH_DIR)/$(DESIGN_NAME)_modules.v $(ECO_RESULTS)/6_final.v \
		$(wildcard $(PROJECT_DIR)/scripts/eco/*.py) $(ECO_1_2_REWIRE),)

eco-1-2-patch: $(ECO_1_2_PATCH)

# against release 1.1's routed netlist, with the gates of the picker's inputs placed first
$(ECO_1_2_PATCH): $(STAMP_DIR)/eco_1_2_patch.sum
	mkdir -p $(ECO_1_2_WORK)
	python3 $(PROJECT_DIR)/scripts/eco/netlist_patch.py --rewire $(ECO_1_2_REWIRE) \
		--modules $(ECO_1_2_SYNTH_DIR)/$(DESIGN_NAME)_modules.v --neighbour_peers --chain_limit 500 --prefix release_1_2_ \
		$(ECO_RESULTS)/6_final.v $(ECO_1_2_NETLIST) $@ $(SLOW_LIBS) \
		> $(ECO_1_2_WORK)/patch.log 2>&1 || { tail -20 $(ECO_1_2_WORK)/patch.log; exit 1; }
	grep -v "is the layout's\|[0-9][0-9]:[0-9][0-9]:[0-9][0-9]" $(ECO_1_2_WORK)/patch.log

ECO_1_2_VARIANT := eco_1_2
ECO_1_2_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/$(ECO_1_2_VARIANT)
ECO_1_2_REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/$(ECO_1_2_VARIANT)
ECO_1_2_GRT := $(ECO_1_2_RESULTS)/5_1_eco_grt.odb
ECO_1_2_ROUTED := $(ECO_1_2_RESULTS)/5_route.odb
ECO_1_2_DEF := $(ECO_1_2_RESULTS)/6_final.def
ECO_1_2_GDS := $(ECO_1_2_RESULTS)/6_final.gds
ECO_1_2_CHAINS := $(ECO_1_2_REPORTS)/scan_chains.txt
ECO_1_2_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_1_2_VARIANT) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST)

.PHONY: eco-1-2-layout eco-1-2-final eco-1-2-netlist-check

# Started at the mean place of their neighbours, the patch's cells left 22,087 tracks of overflow
# (run e1). Spread at 65% with four sites beside each, 2,920 are left on 4 short edges, which the
# router takes.
ECO_1_2_PLACEMENT := ECO_PLACE_DENSITY=0.65 ECO_PLACE_PADDING=4 ECO_ALLOW_CONGESTION=1

# With five rounds of releasing held wires the route still had 2,383 violations, falling by about a
# third a round (run e2), so the stage takes up to eight.
ECO_1_2_ROUTING := ECO_ROUTE_ROUNDS=8

$(STAMP_DIR)/eco_1_2_layout.sum: $(ECO_1_2_PATCH) flow-force
	@$(call content_stamp,$@,$(ECO_1_2_PATCH) $(ECO_RESULTS)/6_final.odb $(FLOW_CONFIG) $(PROJECT_DIR)/flow/eco.tcl \
		$(PROJECT_DIR)/flow/eco_start.tcl $(PROJECT_DIR)/tools/eco_repair.tcl,echo $(ECO_1_2_PLACEMENT);)

$(STAMP_DIR)/eco_1_2_wires.sum: $(ECO_1_2_GRT) flow-force
	@$(call content_stamp,$@,$(STAMP_DIR)/eco_1_2_layout.sum $(FLOW_CONFIG) $(PROJECT_DIR)/flow/eco_wires.tcl,echo $(ECO_1_2_ROUTING);)

eco-1-2-layout: $(ECO_1_2_ROUTED)

# release 1.1's final database is the start, and the stage is release 1.1's
$(ECO_1_2_GRT): $(STAMP_DIR)/eco_1_2_layout.sum
	mkdir -p $(ECO_1_2_RESULTS) $(ECO_1_2_REPORTS) $(FLOW_WORK)/logs/asap7/$(DESIGN_NAME)/$(ECO_1_2_VARIANT)
	ECO_START_DB=$(ECO_RESULTS)/6_final.odb ECO_START_OUT=$(ECO_1_2_RESULTS)/5_0_release.odb \
		$(LAYPNR) -exit $(PROJECT_DIR)/flow/eco_start.tcl > $(ECO_1_2_WORK)/start.log 2>&1 \
		|| { tail -5 $(ECO_1_2_WORK)/start.log; exit 1; }
	grep "^eco start" $(ECO_1_2_WORK)/start.log
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_1_2_RESULTS)/5_0_release.sdc
	$(ECO_1_2_ORFS) ECO_PATCH=$(ECO_1_2_WORK)/patch.tcl ECO_REPORT=$(ECO_1_2_REPORTS)/eco.txt \
		ECO_REPAIR_SETTINGS=$(PROJECT_DIR)/tools/eco_repair.tcl $(ECO_1_2_PLACEMENT) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl run \
		> $(ECO_1_2_WORK)/layout.log 2>&1 || { grep -i "error" $(ECO_1_2_WORK)/layout.log | tail -5; exit 1; }
	grep "^cells added\|^worst slack" $(ECO_1_2_WORK)/layout.log $(ECO_1_2_REPORTS)/eco.txt || true

$(ECO_1_2_ROUTED): $(STAMP_DIR)/eco_1_2_wires.sum
	cp $(ECO_1_2_REPORTS)/eco.txt $(ECO_1_2_REPORTS)/eco_wires.txt
	$(ECO_1_2_ORFS) ECO_REPORT=$(ECO_1_2_REPORTS)/eco_wires.txt $(ECO_1_2_ROUTING) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_wires.tcl run \
		> $(ECO_1_2_WORK)/wires.log 2>&1 || { grep -i "error" $(ECO_1_2_WORK)/wires.log | tail -5; exit 1; }
	grep "^wires kept\|violations are left" $(ECO_1_2_WORK)/wires.log $(ECO_1_2_REPORTS)/eco_wires.txt || true
	cp $(ECO_1_2_RESULTS)/5_route.odb $(ECO_1_2_RESULTS)/5_1_eco_routed.odb
	cp $(ECO_1_2_RESULTS)/5_route.sdc $(ECO_1_2_RESULTS)/5_1_eco_routed.sdc

# Release cells on the paths that miss setup at the stage's estimate are listed, and after routing
# those still on a failing path take a faster threshold in place. The geometry of the three
# thresholds is the same, so no cell moves and no wire changes.
ECO_1_2_RESIZED := $(ECO_1_2_RESULTS)/5_route.resized

$(STAMP_DIR)/eco_1_2_resize.sum: $(ECO_1_2_ROUTED) flow-force
	@$(call content_stamp,$@,$(STAMP_DIR)/eco_1_2_wires.sum $(PROJECT_DIR)/flow/eco_resize.tcl,)

$(ECO_1_2_RESIZED): $(STAMP_DIR)/eco_1_2_resize.sum
	$(ECO_1_2_ORFS) ECO_REPORT=$(ECO_1_2_REPORTS)/eco_wires.txt ECO_RESIZE_DB=5_1_eco_grt \
		ECO_RESIZE_OUT=$(ECO_1_2_REPORTS)/eco_resize_list.txt RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_resize.tcl run \
		> $(ECO_1_2_WORK)/resize_list.log 2>&1 || { grep -i "error" $(ECO_1_2_WORK)/resize_list.log | tail -5; exit 1; }
	$(ECO_1_2_ORFS) ECO_REPORT=$(ECO_1_2_REPORTS)/eco_wires.txt ECO_RESIZE_DB=5_1_eco_routed \
		ECO_RESIZE_LIST=$(ECO_1_2_REPORTS)/eco_resize_list.txt RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_resize.tcl run \
		> $(ECO_1_2_WORK)/resize.log 2>&1 || { grep -i "error" $(ECO_1_2_WORK)/resize.log | tail -5; exit 1; }
	grep "^eco resize" $(ECO_1_2_WORK)/resize_list.log $(ECO_1_2_WORK)/resize.log
	touch $@

eco-1-2-final: $(ECO_1_2_GDS)

$(ECO_1_2_DEF): $(ECO_1_2_RESIZED)
	$(ECO_1_2_ORFS) do-finish

$(ECO_1_2_GDS): $(ECO_1_2_DEF) $(ECO_1_2_CHAINS)
	$(ECO_1_2_ORFS) do-gds

$(ECO_1_2_CHAINS): $(ECO_1_2_DEF) $(PROJECT_DIR)/flow/eco_chains.tcl
	CHAIN_DB=$(ECO_1_2_RESULTS)/6_final.odb CHAIN_LIST=$(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/base/3_scan_chains.txt \
		CHAIN_REPORT=$@ $(LAYPNR) -exit $(PROJECT_DIR)/flow/eco_chains.tcl > $(ECO_1_2_WORK)/chains.log 2>&1 \
		|| { tail -5 $(ECO_1_2_WORK)/chains.log; exit 1; }

# release 1.2's layout netlist against its resynthesized patched RTL
eco-1-2-netlist-check: $(ECO_1_2_DEF)
	python3 $(PROJECT_DIR)/scripts/eco/netlist_patch.py --check $(ECO_1_2_RESULTS)/6_final.v $(ECO_1_2_NETLIST) $(SLOW_LIBS) \
		> $(ECO_1_2_WORK)/netlist_check.log 2>&1; status=$$?; tail -3 $(ECO_1_2_WORK)/netlist_check.log; exit $$status

$(ECO_1_2_RESULTS)/6_final.odb: $(ECO_1_2_DEF)

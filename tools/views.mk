VIEWS_DIR := $(PROJECT_DIR)/build/views
VIEWS_WORK := $(PROJECT_DIR)/build/views_work
VIEWS_SCRIPTS := $(PROJECT_DIR)/scripts/views
VIEWS_THREADS ?= 4
VIEWS_ODB := $(FLOW_RESULTS)/6_final.odb
VIEWS_CHAIN_LIST := $(FLOW_REPORTS)/3_scan_chains.txt
VIEWS_SIGNOFF ?= $(PROJECT_DIR)/build/signoff/full
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
views_sdc_func := $(FUNC_SDC)
views_sdc_shift := $(PROJECT_DIR)/constraints/shift.sdc
VIEWS_MODE_SDC := func $(views_sdc_func) shift $(views_sdc_shift)
VIEWS_TOLERANCE_PS ?= 3
VIEWS_RUN = $(LAYPNR) -threads $(VIEWS_THREADS) -exit

# $(call views_libs,CORNER): the cell libraries of one corner as the platform lists them, and the register file
views_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
VIEWS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

VIEWS_GDS := $(VIEWS_DIR)/$(DESIGN_NAME).gds
VIEWS_SPEF := $(foreach corner,SS TT FF,$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v _func.sdc _shift.sdc) $(VIEWS_DIR)/scan_chains.csv
VIEWS_MODELS := $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).lib))
VIEWS_ALLOWED_EMPTY = $(shell sed -n 's/^export GDS_ALLOW_EMPTY *= *//p' $(FLOW_CONFIG))

.PHONY: views views-check

# The views follow the routed layout by its checksum. They name no flow target, so that making them never
# starts a stage of the flow.
$(VIEWS_WORK)/final.sum: flow-force
	@test -f $(VIEWS_ODB) -a -f $(FINAL_GDS) -a -f $(VIEWS_CHAIN_LIST) || { echo "views: no routed layout in $(FLOW_RESULTS)"; exit 1; }
	@test $(FINAL_GDS) -nt $(VIEWS_ODB) || { echo "views: $(FINAL_GDS) is older than $(VIEWS_ODB)"; exit 1; }
	@$(call content_stamp,$@,$(VIEWS_ODB) $(FINAL_GDS) $(VIEWS_CHAIN_LIST),$(LAYPNR) -version;)

$(VIEWS_GDS): $(VIEWS_WORK)/final.sum $(VIEWS_SCRIPTS)/gds_view.py
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/notes
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/gds_view.py $(FINAL_GDS) $@ $(DESIGN_NAME) '$(VIEWS_ALLOWED_EMPTY)' $(VIEWS_WORK)/notes/gds.txt

# The sign-off run's parasitics serve when that run read this layout: its netlist equals the flow's and its
# extraction is newer than the database. Otherwise the layout is extracted here.
$(VIEWS_SPEF) &: $(VIEWS_WORK)/final.sum $(VIEWS_SCRIPTS)/extract_parasitics.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/notes
	rm -f $(VIEWS_SPEF)
	if [ $(VIEWS_SIGNOFF)/parasitics/SS.spef -nt $(VIEWS_ODB) ] \
		&& cmp -s <(grep -v '^// generated-by' $(FLOW_RESULTS)/6_final.v) $(VIEWS_SIGNOFF)/layout/final.v; then \
		for corner in SS TT FF; do cp $(VIEWS_SIGNOFF)/parasitics/$$corner.spef $(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.spef; done; \
		echo "$(DESIGN_NAME)_{SS,TT,FF}.spef: parasitics of the sign-off run in $(VIEWS_SIGNOFF), one file for each corner." \
			> $(VIEWS_WORK)/notes/spef.txt; \
	else \
		FINAL_ODB=$(VIEWS_ODB) RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VIEWS_SPEF="$(VIEWS_SPEF)" \
			$(VIEWS_RUN) $(VIEWS_SCRIPTS)/extract_parasitics.tcl > $(VIEWS_WORK)/extract_parasitics.log 2>&1 \
			|| { tail -20 $(VIEWS_WORK)/extract_parasitics.log; exit 1; }; \
		echo "$(DESIGN_NAME)_{SS,TT,FF}.spef: parasitics extracted from the routed database with the platform's rules," \
			"since no sign-off run of this layout was found. The rules hold one model, so the three files are the same." \
			> $(VIEWS_WORK)/notes/spef.txt; \
	fi

$(VIEWS_LAYOUT) &: $(VIEWS_WORK)/final.sum $(VIEWS_SPEF) $(VIEWS_SCRIPTS)/write_views.tcl $(views_sdc_func) $(views_sdc_shift)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/notes
	FINAL_ODB=$(VIEWS_ODB) VIEW_LIBS="$(call views_libs,SS)" VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
		CHAIN_LIST=$(VIEWS_CHAIN_LIST) TIMING_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_SS.spef MODE_SDC="$(VIEWS_MODE_SDC)" \
		$(VIEWS_RUN) $(VIEWS_SCRIPTS)/write_views.tcl > $(VIEWS_WORK)/write_views.log 2>&1 \
		|| { rm -f $(VIEWS_LAYOUT); tail -20 $(VIEWS_WORK)/write_views.log; exit 1; }

# One session for each mode and corner. The slow model is checked on setup and the fast one on hold.
views_corner_slow := SS
views_corner_fast := FF
views_delay_slow := max
views_delay_fast := min
$(VIEWS_MODELS): view_mode = $(firstword $(subst _, ,$*))
$(VIEWS_MODELS): view_speed = $(lastword $(subst _, ,$*))
$(VIEWS_MODELS): $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_WORK)/final.sum $(VIEWS_SPEF) $(VIEWS_SCRIPTS)/timing_model.tcl \
		$(views_sdc_func) $(views_sdc_shift)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/notes
	MODE=$(view_mode) CORNER=$(views_corner_$(view_speed)) VIEW_LIBS="$(call views_libs,$(views_corner_$(view_speed)))" \
		FINAL_ODB=$(VIEWS_ODB) TIMING_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(views_corner_$(view_speed)).spef \
		MODE_SDC=$(views_sdc_$(view_mode)) MODEL=$@ VIEWS_WORK=$(VIEWS_WORK) \
		PATH_DELAY=$(views_delay_$(view_speed)) FIGURES=$(VIEWS_WORK)/$*.figures \
		$(VIEWS_RUN) $(VIEWS_SCRIPTS)/timing_model.tcl > $(VIEWS_WORK)/$*.log 2>&1 \
		|| { rm -f $@; tail -20 $(VIEWS_WORK)/$*.log; exit 1; }

$(VIEWS_DIR)/README.txt: $(VIEWS_GDS) $(VIEWS_SPEF) $(VIEWS_LAYOUT) $(VIEWS_MODELS)
	cat $(addprefix $(VIEWS_WORK)/notes/,gds.txt layout.txt spef.txt $(notdir $(VIEWS_MODELS:.lib=.txt))) > $@

views: views-check

# each view read back once: the abstract and the functional models at both corners against the layout,
# and the parasitics of each corner on the netlist
views-check: $(VIEWS_DIR)/README.txt
	mkdir -p $(VIEWS_WORK)/check
	for corner in slow fast; do \
		FIGURES=$(VIEWS_WORK)/func_$$corner.figures TECH_LEF=$(firstword $(VIEWS_LEFS)) VIEW_LEF=$(VIEWS_DIR)/$(DESIGN_NAME).lef \
			VIEW_LIB=$(VIEWS_DIR)/$(DESIGN_NAME)_func_$$corner.lib VIEWS_WORK=$(VIEWS_WORK) TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
			OTHER_LIBS="$(VIEWS_MODELS)" \
			$(VIEWS_RUN) $(VIEWS_SCRIPTS)/check_views.tcl > $(VIEWS_WORK)/check/views_$$corner.log 2>&1; status=$$?; \
		grep "^views-check\|ERROR\|^Error" $(VIEWS_WORK)/check/views_$$corner.log; \
		if [ $$status -ne 0 ]; then exit 1; fi; \
	done
	for corner in SS TT FF; do \
		spef=$(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.spef; \
		if [ $$corner != SS ] && cmp -s $$spef $(VIEWS_DIR)/$(DESIGN_NAME)_SS.spef; then \
			echo "views-check spef: $$(basename $$spef) is the same file as $(DESIGN_NAME)_SS.spef"; continue; fi; \
		mode_sdc=""; \
		if [ $$corner = SS ]; then mode_sdc="func $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc shift $(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc"; fi; \
		DESIGN=$(DESIGN_NAME) VIEW_LEFS="$(VIEWS_LEFS)" VIEW_LIBS="$(call views_libs,$${corner})" NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v \
			SPEF=$$spef MODE_SDC="$$mode_sdc" \
			$(VIEWS_RUN) $(VIEWS_SCRIPTS)/check_parasitics.tcl > $(VIEWS_WORK)/check/parasitics_$$corner.log 2>&1; status=$$?; \
		grep "^views-check\|ERROR\|^Error" $(VIEWS_WORK)/check/parasitics_$$corner.log; \
		if [ $$status -ne 0 ]; then exit 1; fi; \
	done

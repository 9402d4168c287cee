SCAN_FLUSH_DIR := $(PROJECT_DIR)/build/scan_flush
SCAN_FLUSH_THREADS ?= 3
SCAN_FLUSH_TIMEOUT ?= 180
SCAN_DATABASE ?= $(FLOW_RESULTS)/3_place.odb
SCAN_NETLIST ?= $(SCAN_FLUSH_DIR)/$(basename $(notdir $(SCAN_DATABASE))).v
SCAN_CHAIN_LIST ?= $(FLOW_REPORTS)/3_scan_chains.txt
SCAN_BROKEN_CASE := $(PROJECT_DIR)/tests/cases/broken_scan_chain.tcl
SCAN_REMOVED_CELLS := TAPCELL* FILLER* DECAP*

.PHONY: scan-flush scan-flush-broken

# $(call scan_netlist,DATABASE,NETLIST,CASE)
scan_netlist = mkdir -p $(dir $(2)) && \
	echo 'read_db $(1)$(if $(3),; source $(3)); write_verilog -remove_cells {$(SCAN_REMOVED_CELLS)} $(2)' \
		> $(basename $(2))_write.tcl && \
	$(LAYPNR) -exit $(basename $(2))_write.tcl > $(basename $(2))_write.log 2>&1 \
		|| { tail -20 $(basename $(2))_write.log; exit 1; }

# $(call scan_flush_run,FOLDER,NETLIST)
scan_flush_run = rm -rf $(1) && mkdir -p $(1) && \
	tclsh $(PROJECT_DIR)/scripts/scan_flush_chains.tcl $(SCAN_CHAIN_LIST) $(1)/scan_chains.svh && \
	tclsh $(PROJECT_DIR)/scripts/scan_flush_cells.tcl $(1)/cells.v $(PLATFORM_DIR)/verilog/stdcell ICGx1_ASAP7_75t_L && \
	printf '%s\n' $(1)/cells.v $(PROJECT_DIR)/macros/fakeregfile_32x46.v $(PROJECT_DIR)/macros/ICGx1_ASAP7_75t_L.v \
		$(2) $(PROJECT_DIR)/tests/scan/scan_flush_tb.sv +incdir+$(1) > $(1)/files.f && \
	timeout $(SCAN_FLUSH_TIMEOUT) poppy sim -f $(1)/files.f --top scan_flush_tb -nospecify --threads $(SCAN_FLUSH_THREADS) \
		--build-threads $(SCAN_FLUSH_THREADS) --seed 1 \
		> $(1)/flush.log 2>&1

$(SCAN_FLUSH_DIR)/$(basename $(notdir $(SCAN_DATABASE))).v: $(SCAN_DATABASE)
	$(call scan_netlist,$<,$@,)

# every chain of the netlist, against the lengths in the stitch's chain list
scan-flush: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)
	$(call scan_flush_run,$(SCAN_FLUSH_DIR)/flush,$(SCAN_NETLIST)); status=$$?; \
		grep "^SCAN FLUSH\|ERROR\|error:" $(SCAN_FLUSH_DIR)/flush/flush.log | head -20; \
		if [ $$status -ne 0 ] || ! grep -q "^SCAN FLUSH PASS" $(SCAN_FLUSH_DIR)/flush/flush.log; then exit 1; fi

# the same run on a copy with one chain shortened by two flops, which must fail on that chain alone
scan-flush-broken: $(SCAN_DATABASE) $(SCAN_CHAIN_LIST)
	$(call scan_netlist,$(SCAN_DATABASE),$(SCAN_FLUSH_DIR)/broken_netlist/netlist.v,$(SCAN_BROKEN_CASE))
	grep "^case:" $(SCAN_FLUSH_DIR)/broken_netlist/netlist_write.log
	$(call scan_flush_run,$(SCAN_FLUSH_DIR)/broken,$(SCAN_FLUSH_DIR)/broken_netlist/netlist.v); status=$$?; \
		grep "^SCAN FLUSH\|ERROR\|error:\|behaves as\|matches no" $(SCAN_FLUSH_DIR)/broken/flush.log; \
		if [ $$status -eq 0 ]; then echo "the flush passed the broken chain"; exit 1; fi; \
		grep -q "^SCAN FLUSH FAIL: 1 of 32 chains" $(SCAN_FLUSH_DIR)/broken/flush.log \
			&& grep -q "ERROR: .* scan_out\[5\] " $(SCAN_FLUSH_DIR)/broken/flush.log \
			|| { echo "the flush failed, but not on the broken chain alone"; exit 1; }

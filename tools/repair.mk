# release 1.3: the directed cases of the repairs, each alone on release 1.1's copy with release 1.3's
# testbench, where it must fail, and on release 1.3's copy at four seeds, where it must pass
.PHONY: repair-directed
REPAIR_DIRECTED_THREADS ?= 4

repair-directed: $(ECO_1_3_SRC)/applied
	VERILATE="poppy verilate" $(PROJECT_DIR)/scripts/repair_directed.sh $(ECO_SRC) $(ECO_1_3_SRC) \
		$(BUILD)/eco_1_3/directed $(REPAIR_DIRECTED_THREADS)

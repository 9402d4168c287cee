# release 1.2: the directed cases of the activate deadline, each alone on release 1.1's copy, where a
# fault case must fail, and on release 1.2's at four seeds, where it must pass
.PHONY: deadline-directed

deadline-directed:
	VERILATE="poppy verilate" $(PROJECT_DIR)/scripts/deadline_directed.sh $(BUILD)/eco_1_2/deadline 3

# release 1.3: the duration of a frequency change against release 1.1, both under release 1.3's
# testbench with the patch of tests/measure/, two simulations and two build threads at a time
.PHONY: dfs-payment
DFS_PAYMENT_THREADS ?= 2

dfs-payment: $(ECO_1_3_SRC)/applied $(ECO_SRC)/applied
	VERILATE="poppy verilate" $(PROJECT_DIR)/scripts/dfs_payment.sh $(ECO_SRC) $(ECO_1_3_SRC) \
		$(BUILD)/eco_1_3/dfs_payment $(DFS_PAYMENT_THREADS)

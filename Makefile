# dmc_sched build; the tool invocations live in tools/

SHELL := /bin/bash
BUILD ?= build
CONFIG := signoff/dmc_sched.toml
SIGNOFF_THREADS ?= 14

.PHONY: all ci lock bench early signoff clean

all: place

include tools/flow.mk
include tools/xcheck.mk
include tools/scan_flush.mk
include tools/targets.mk
-include model/murphi/model.mk

lock:
	signoff lock

# testbench on the RTL with its mutants, and the lock and design checks
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/bench

# constraints and taps of the placed design
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(FLOW_THREADS) --out $(BUILD)/signoff/early

# what every landing must pass
ci: bench place check-floorplan place-timing equivalence-place early xcheck scan-flush scan-flush-broken

clean:
	rm -rf $(BUILD)/*

# picture of the placed layout
PICTURE ?= $(BUILD)/pictures/dmc_sched_place.png
picture: $(PLACED_DEF)
	mkdir -p $(dir $(PICTURE))
	LAYOUT_DEF=$(PLACED_DEF) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE=$(PICTURE) PICTURE_RESOLUTION=0.25 \
		QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(BUILD)/pictures/picture.log 2>&1

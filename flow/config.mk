export PLATFORM = asap7
export DESIGN_NAME = dmc_sched
export DESIGN_NICKNAME = dmc_sched

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_DIR)/flow

# netlist and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export SYNCHRONIZER_LIST = $(PROJECT_DIR)/build/flow/synth/synchronizers.txt

# libraries: LVT gives the flops and clock cells, SLVT is left to repair
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
# the platform sets its own list after this file, which would free DFFHQx4 and the negative-edge flops
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*
# the register files have no layout, so the merge leaves them empty
export GDS_ALLOW_EMPTY = fakeregfile.*

# floorplan: a 1.5:1 outline with the long edges east and west, at 56% utilization once placed
export DIE_AREA = 0 0 137.322 206.010
export CORE_AREA = 2.160 2.160 135.162 203.850
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl

# scan: one chain for each of the 32 scan port pairs, shared out by clock tree
export SCAN_CHAINS = mclk 28 aclk 2 pclk 2

# clock tree: own mclk trunk with regional taps, leaf trees below each tap, then timing repair
# at both corners against the built tree
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

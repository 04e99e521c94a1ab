export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TILE_OUT ?= $(PROJECT_ROOT)/build/mlu_tile

export DESIGN_NAME = mlu_tile
export DESIGN_NICKNAME = mlu_tile
export PLATFORM = asap7

# SOURCES
TILE_DESIGN = $(PROJECT_ROOT)/designs/mlu_tile.json
TILE_VERILOG ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN))
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(TILE_VERILOG))
export SDC_FILE = $(PROJECT_ROOT)/constraints/mlu_tile.sdc
# The flow unsets SDC_FILE after synthesis, so the tree step reads the SDC under a name of its own.
export TILE_SDC = $(SDC_FILE)
export SKIP_REPORT_METRICS ?= 1

# SYNTHESIS
# Synthesis maps at the slow corner, where the clock is judged.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT ?= LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
# Hierarchy is kept through mapping, so that every register name begins with its unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Adders are left to ABC's delay mapping rather than the platform's FAx1 and HAxp5 cells.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# The typical corner serves only the tile's timing view, for the top's power and clock-slew checks.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# FLOORPLAN
-include $(TILE_OUT)/floorplan/outline.mk
# The pin plan is our own. Naming it here also keeps the stock pin placer from moving the pins.
export FOOTPRINT_TCL = $(TILE_OUT)/floorplan/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/mlu_tile/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/mlu_tile/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
# Repair aims 15% under the Liberty slew and capacitance limits, because extracted wires load the
# scan enable's long nets more than the flow's estimate does (the SE pins came 3% over).
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
export PLACE_DENSITY ?= 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/mlu_tile/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_RECORD = $(TILE_OUT)/scan_chains.json
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/mlu_tile/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
# Port budgets follow the built tree, so timing is repaired in POST_CTS_TCL after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/mlu_tile/post_cts.tcl
# Hold keeps a small margin because the top's flat timing reads hold inside a tile a little worse.
export HOLD_SLACK_MARGIN ?= 8
export SETUP_SLACK_MARGIN ?= 0

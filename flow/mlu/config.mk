export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_OUT ?= $(PROJECT_ROOT)/build/mlu
export TILE_OUT ?= $(PROJECT_ROOT)/build/mlu_tile

export DESIGN_NAME = mlu
export DESIGN_NICKNAME = mlu
export PLATFORM = asap7

# SOURCES
# The tile is read as its port list alone and kept as a black box, so the top synthesizes before the tile has
# views. Slang's black box of the whole module keeps a generate loop's genvar as a parameter, which the tile's
# Liberty cell lacks once the netlist is linked.
TOP_DESIGN = $(PROJECT_ROOT)/design.json
TOP_VERILOG ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
export VERILOG_FILES = $(patsubst $(PROJECT_ROOT)/rtl/mlu_tile.sv,$(TOP_OUT)/mlu_tile_ports.sv,$(addprefix $(PROJECT_ROOT)/,$(TOP_VERILOG)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/mlu.sdc
export TOP_SDC = $(SDC_FILE)

# TILE VIEWS
TILE_LEF ?= $(TILE_OUT)/views/mlu_tile.lef
TILE_LIB_SLOW ?= $(TILE_OUT)/views/mlu_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_OUT)/views/mlu_tile_fast.lib
TILE_GDS ?= $(TILE_OUT)/results/6_final.gds
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_GDS = $(TILE_GDS)
export SYNTH_BLACKBOXES = mlu_tile

# SYNTHESIS
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT ?= LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# The stock full-adder map and the generic ABC pass give slower logic at 1 GHz.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)

# FLOORPLAN
-include $(TOP_OUT)/floorplan/outline.mk
# Tiles, blockages and the pin plan come from our own script. Naming it here also keeps the stock pin placer off.
export FOOTPRINT_TCL = $(TOP_OUT)/floorplan/floorplan.tcl
export PRE_TAPCELL_TCL = $(PROJECT_ROOT)/flow/mlu/rows.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/mlu/pdn.tcl
export TOP_BUMPS_TCL = $(TOP_OUT)/floorplan/bumps.tcl
export POST_FLOORPLAN_TCL ?= $(PROJECT_ROOT)/flow/mlu/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/mlu/tile_ports.tcl
export POST_GLOBAL_PLACE_TCL ?= $(PROJECT_ROOT)/flow/mlu/scan_stitch.tcl
export SCAN_RECORD = $(TOP_OUT)/scan_chains.json
# geometry is release 1.0's chain order; clock takes each gated branch's flops in turn along the same walk.
export TOP_SCAN_ORDER ?= geometry

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/mlu/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
# The tile branch and the spine's tree are brought level by buffers in series at the earlier one's root.
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)
export TILE_CLOCK_SPAN = 150
# The tile branch's buffers, and whether it has a root buffer of its own (1) or hangs its top buffer on the net that
# it taps (0).
export TOP_TILE_CLOCK_CELL ?= $(CTS_BUF_LIST)
export TOP_TILE_CLOCK_ROOT ?= 1
# split is release 1.0's clock plan; columns takes the tile pins off the spine's trunk (spec, Clocks).
export TOP_CLOCK_PLAN ?= split
# Hold margins of the tree step's repair, in ps, on the core-clock inputs and on the tile clock pins.
export TOP_INPUT_HOLD_MARGIN ?= 20
export TOP_TILE_HOLD_MARGIN ?= 20
# Library cells that the tree step's hold repair may use beyond DONT_USE_CELLS (the platform bars the HB delay
# cells with every *xp* cell); empty for none.
export TOP_HOLD_CELLS ?=
# 1 levels the tile columns again on the global route (flow/mlu/grt_balance.tcl).
export TOP_GRT_BALANCE ?= 0
ifeq ($(TOP_GRT_BALANCE),1)
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/mlu/grt_balance.tcl
endif
export ECO_HOLD_CELLS ?= $(TOP_HOLD_CELLS)
# Port budgets follow the built tree, so timing is repaired in POST_CTS_TCL after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/mlu/post_cts.tcl
export HOLD_SLACK_MARGIN ?= 10
export SETUP_SLACK_MARGIN ?= 0

# ROUTING AND REPORTS
export SKIP_REPORT_METRICS ?= 1
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/mlu/upper_rc.tcl

TOP_OUT ?= build/mlu
TOP_CONFIG = $(abspath flow/mlu/config.mk)
TOP_RESULTS = $(TOP_OUT)/results
TOP_FLOOR = $(TOP_OUT)/floorplan
TOP_HANDOFF = $(TOP_OUT)/handoff
TOP_TRACKS = $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
TOP_SOURCES ?= signoff/mlu.bumps.toml
TOP_CORES ?= 8
TILE_LEF ?= build/mlu_tile/views/mlu_tile.lef

# The platform sets DONT_USE_CELLS itself, so the list is given on the command line.
# DFFHQx4 is kept out because it has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) \
	TOP_OUT=$(abspath $(TOP_OUT)) \
	RESULTS_DIR=$(abspath $(TOP_RESULTS)) \
	LOG_DIR=$(abspath $(TOP_OUT)/logs) \
	REPORTS_DIR=$(abspath $(TOP_OUT)/reports) \
	OBJECTS_DIR=$(abspath $(TOP_OUT)/objects) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	$(TOP_FLOW_ARGS)

TOP_OPENROAD = openroad -no_splash -exit -threads 4
TOP_PYTHON = openroad -python -no_splash -exit

.PHONY: top-synth top-netlist top-early top-floorplan top-place top-cts top-route top-final top-bumps top-grid top-image top-check top-check-bad top-check-ci top-hold-classes

# SYNTHESIS
$(TOP_OUT)/mlu_tile_ports.sv: rtl/mlu_tile.sv
	mkdir -p $(@D)
	sed -n '/^module mlu_tile/,/^);/p' $< > $@
	echo endmodule >> $@

top-synth: $(TOP_OUT)/mlu_tile_ports.sv
	$(TOP_FLOW) synth

# The netlist alone needs no tile views, so the early check runs before the tile is built.
top-netlist: $(TOP_OUT)/mlu_tile_ports.sv
	$(TOP_FLOW) $(abspath $(TOP_RESULTS))/1_2_yosys.v

# EARLY SIGN-OFF
# CI places the tile but does not route it, so the top's netlist is judged against views of the placed tile.
top-early: top-netlist tile-placed-views
	signoff run signoff/mlu.toml --early $(TOP_RESULTS)/1_2_yosys.v -D tile_views=$(TILE_PLACED_VIEWS) \
		-D tile_models=$(TILE_PLACED_VIEWS)

# FLOORPLAN
$(TOP_FLOOR)/floorplan.tcl: $(TOP_RESULTS)/1_synth.odb flow/mlu/floorplan.py
	$(TOP_PYTHON) flow/mlu/floorplan.py $< $(TOP_TRACKS) $(TOP_FLOOR)

# The bump plan is generated into signoff/, where the top's configuration includes it.
$(TOP_FLOOR)/bumps.tcl: $(TOP_FLOOR)/floorplan.tcl flow/mlu/bumps.py
	python3 flow/mlu/bumps.py plan $(TOP_FLOOR)/outline.mk $(TOP_FLOOR) $(TOP_HANDOFF) $(TOP_SOURCES)

top-bumps: $(TOP_FLOOR)/bumps.tcl

top-floorplan: top-synth $(TOP_FLOOR)/floorplan.tcl $(TOP_FLOOR)/bumps.tcl
	$(TOP_FLOW) floorplan

top-grid: top-floorplan
	$(TOP_PYTHON) flow/mlu/bumps.py describe $(TOP_RESULTS)/2_floorplan.odb $(TOP_HANDOFF)

# PLACEMENT AND LATER STAGES
top-place: top-floorplan
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) route

# The routed ECO of eco.mk comes between routing and the finish step.
top-final: top-eco
	$(TOP_FLOW) finish

# PICTURE
top-image: top-grid
	echo 'read_db $(TOP_RESULTS)/2_floorplan.odb; write_def $(TOP_OUT)/floorplan.def' | $(TOP_OPENROAD)
	$(PYTHON_EXE) flow/mlu/image.py $(TOP_OUT)/floorplan.def $(TOP_HANDOFF)/bumps.csv $(TOP_OUT)/floorplan.png \
		$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(TILE_LEF)

# CHECKS
# Floorplan and scan targets on the final top, so that the keep-out rule sees the routed wires.
TOP_CHECK_DB ?= $(TOP_RESULTS)/6_final.odb
TOP_CHECK_ARGS ?=
TOP_CHECK = $(TOP_PYTHON) scripts/check_floorplan.py top --config flow/mlu/config.mk --bumps $(TOP_HANDOFF)/bumps.csv \
	$(TOP_CHECK_ARGS)

top-check:
	$(TOP_CHECK) $(TOP_CHECK_DB)

# The check must refuse a top with a cell and a wire in the keep-out and a south tile turned to face north.
top-check-bad:
	mkdir -p $(TOP_OUT)/check_bad
	$(TOP_PYTHON) tests/cases/mlu_keep_out_damaged.py $(TOP_CHECK_DB) $(TOP_OUT)/check_bad/damaged.odb
	! $(TOP_CHECK) $(TOP_OUT)/check_bad/damaged.odb > $(TOP_OUT)/check_bad/check.log 2>&1
	grep -q "^FAIL  u_tile_5 R0 " $(TOP_OUT)/check_bad/check.log
	grep -q "^FAIL  1 cells in the keep-out" $(TOP_OUT)/check_bad/check.log
	grep -q "^FAIL  no wire on M1 to M7 in the keep-out, found \['keep_out_probe M5'\]" $(TOP_OUT)/check_bad/check.log
	@echo "check_floorplan.py refused the damaged top, as it must"

# CI routes no tile, so it floorplans the top in a folder of its own on the placed tile's abstract and holds that
# floorplan to the same targets. The spine's chains are stitched after global placement, which CI does not reach.
TOP_CI_OUT ?= build/mlu_ci
TOP_CI_VIEWS = TILE_LEF=$(abspath $(TILE_PLACED_VIEWS))/mlu_tile.lef \
	TILE_LIB_SLOW=$(abspath $(TILE_PLACED_VIEWS))/mlu_tile_slow.lib \
	TILE_LIB_FAST=$(abspath $(TILE_PLACED_VIEWS))/mlu_tile_fast.lib
TOP_CI_MAKE = $(MAKE) --no-print-directory -f flow/mlu/top.mk TOP_OUT=$(TOP_CI_OUT) \
	TOP_SOURCES=$(TOP_CI_OUT)/mlu.bumps.toml $(TOP_CI_VIEWS)

top-check-ci: tile-placed-views
	$(TOP_CI_MAKE) top-floorplan
	$(TOP_CI_MAKE) top-check top-check-bad TOP_CHECK_DB=$(TOP_CI_OUT)/results/2_floorplan.odb TOP_CHECK_ARGS=--floorplan

# Hold buffers of a database by what drives them and what they feed.
HOLD_DB ?= $(TOP_RESULTS)/4_cts.odb
top-hold-classes:
	$(TOP_PYTHON) scripts/hold_classes.py $(HOLD_DB) --port ingress_flit

# zugspitze-MLU build: RTL checks, both levels through the flow, sign-off and hand-off views.
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

# Targets here run one at a time even under -j, because the project's own checks read what the sign-off runs
# wrote without naming them as prerequisites. The tools run with the thread counts that the fragments pin.
.NOTPARALLEL:

.PHONY: help ci bench bench-tile bench-top early signoff signoff-tile signoff-top handoff clean

help:
	@echo "make ci          what CI runs: lock, design, bench, mutants, tile flow to global placement, early sign-off, floorplan checks"
	@echo "make model       protocol models in Murphi (outside CI)"
	@echo "make signoff     both levels to GDS, the full sign-off and the project's own checks (hours)"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC under build/handoff/"

# FLOW FRAGMENTS
include scripts/models.mk
include flow/mlu_tile/tile.mk
include flow/mlu/top.mk
include flow/mlu_tile/eco.mk
include flow/mlu/eco.mk
include model/murphi/model.mk
include model/model_py.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/grid.mk
include scripts/handoff.mk
include scripts/correlation.mk

# The top's synthesis step already reads the tile's LEF and Liberty views.
top-synth: tile-abstract

# FUNCTION
bench: bench-tile bench-top

bench-tile:
	$(SIGNOFF) run signoff/mlu_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench_mlu_tile

bench-top:
	$(SIGNOFF) run signoff/mlu.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench_mlu

# EARLY SIGN-OFF
early: tile-early top-early

# CI
# The tile is the main partition, so CI takes it through global placement. The top is held to its
# constraints on its synthesized netlist and to the floorplan targets on a floorplan of its own.
ci: model-test cases bench four-state four-state-bad tile-place tile-guard tile-guard-bad tile-check-bad early \
	top-check-ci

clean:
	rm -rf $(BUILD)/*

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
TARGETS_TOP_DB ?= build/mlu/results/6_final.odb
TARGETS_TILE_DB ?= build/mlu_tile/results/6_final.odb

targets:
	openroad -python -no_splash -exit scripts/targets.py tile $(TARGETS_TILE_DB)
	openroad -python -no_splash -exit scripts/targets.py top $(TARGETS_TOP_DB) --tile-database $(TARGETS_TILE_DB)

# The script must refuse a top whose channel is wider than 12 um.
targets-bad:
	mkdir -p $(BUILD)/targets_bad
	openroad -python -no_splash -exit tests/cases/mlu_channel_widened.py $(TARGETS_TOP_DB) $(BUILD)/targets_bad/top.odb
	! openroad -python -no_splash -exit scripts/targets.py top $(BUILD)/targets_bad/top.odb > $(BUILD)/targets_bad/targets.log 2>&1
	grep -q "^FAIL  channels: 6 channels, widest 13.152 um" $(BUILD)/targets_bad/targets.log
	@echo "targets.py refused the widened channel, as it must"

# SIGN-OFF
# Both levels from a clean checkout to GDS, tile first, then the command and the project's own scripts.
# The top's check of its levels reads the tile's release run.
signoff-tile: tile-abstract tile-models
	$(SIGNOFF) run signoff/mlu_tile.toml -j 8 --out $(BUILD)/signoff/mlu_tile
	$(SIGNOFF) run signoff/mlu_tile.toml -j 8 --release --out $(BUILD)/signoff/mlu_tile_release

signoff-top: signoff-tile top-final
	$(SIGNOFF) run signoff/mlu.toml -j 8 --out $(BUILD)/signoff/mlu

# The project's own checks read what the two sign-off runs wrote, and top-check reads the final top.
# Run with -k to see every one of them.
signoff: signoff-tile signoff-top targets shift-sim flat-timing ir-maps four-state-netlists top-check top-check-bad

# PICTURES
# The flow's own routing picture of each level, reduced for runs/.
pictures:
	convert $(TOP_OUT)/reports/final_routing.webp.png -resize 960x -colors 128 runs/top_layout.png
	convert $(TILE_OUT)/reports/final_routing.webp.png -resize 640x -colors 128 runs/tile_layout.png

GRID_OUT = build/grid
PYTHON ?= python3

.PHONY: grid-doc grid-doc-bad bumps-bad ir-picture ir-picture-bad

# GRID DESCRIPTION INPUTS
# The top and tile build folders after their grids are built, and the per-instance IR maps of a named run.
GRID_TOP ?= build/mlu
GRID_TILE ?= build/mlu_tile
GRID_IR ?= build/flat/ir
GRID_IR_RUN ?=
GRID_BUMPS ?= $(GRID_TOP)/handoff/bumps.csv
GRID_BUMPS_TCL ?= $(GRID_TOP)/floorplan/bumps.tcl
GRID_DOC ?= doc/power_grid.rst

grid_description = openroad -python -no_splash -exit -threads 1 scripts/grid_description.py \
	--tile-pdn flow/mlu_tile/pdn.tcl --top-pdn flow/mlu/pdn.tcl \
	--tile-outline $(1)/floorplan/outline.mk --top-outline $(2)/floorplan/outline.mk \
	--tile-database $(1)/results/2_floorplan.odb --top-database $(2)/results/2_floorplan.odb \
	--bumps $(3) --bumps-tcl $(GRID_BUMPS_TCL) --ir $(4) --ir-run '$(5)' --output $(6)

# GRID DESCRIPTION
grid-doc:
	mkdir -p $(GRID_OUT)/logs
	$(call grid_description,$(GRID_TILE),$(GRID_TOP),$(GRID_BUMPS),$(GRID_IR)/ir_maps.txt,$(GRID_IR_RUN),$(GRID_DOC)) \
		> $(GRID_OUT)/logs/grid_doc.log 2>&1 || { cat $(GRID_OUT)/logs/grid_doc.log; exit 1; }
	tail -n 1 $(GRID_OUT)/logs/grid_doc.log

# The description must refuse an IR report with a line that it cannot read, a bump table that its outline
# does not give, and a missing database.
GRID_BAD = $(GRID_OUT)/bad

grid-doc-bad:
	rm -rf $(GRID_BAD)
	mkdir -p $(GRID_BAD)
	sed '0,/^u_tile_0 /s/^u_tile_0 .*/u_tile_0   VDD   n\/a/' $(GRID_IR)/ir_maps.txt > $(GRID_BAD)/ir_maps.txt
	! $(call grid_description,$(GRID_TILE),$(GRID_TOP),$(GRID_BUMPS),$(GRID_BAD)/ir_maps.txt,bad,$(GRID_BAD)/ir.rst) \
		> $(GRID_BAD)/ir.log 2>&1
	grep -E "^FAIL  .*ir_maps.txt line [0-9]+ is not a line of ir_maps.py: u_tile_0   VDD   n/a" $(GRID_BAD)/ir.log
	sed '2s/^\([^,]*,[^,]*,\)[0-9.]*/\19.000/' $(GRID_BUMPS) > $(GRID_BAD)/bumps.csv
	! $(call grid_description,$(GRID_TILE),$(GRID_TOP),$(GRID_BAD)/bumps.csv,$(GRID_IR)/ir_maps.txt,bad,$(GRID_BAD)/bumps.rst) \
		> $(GRID_BAD)/bumps.log 2>&1
	grep -E "^FAIL  .*bumps.csv is not the bump table of .*outline.mk" $(GRID_BAD)/bumps.log
	! $(call grid_description,$(GRID_BAD)/no_tile,$(GRID_TOP),$(GRID_BUMPS),$(GRID_IR)/ir_maps.txt,bad,$(GRID_BAD)/tile.rst) \
		> $(GRID_BAD)/tile.log 2>&1
	grep -E "^FAIL  .*no_tile/floorplan/outline.mk does not exist" $(GRID_BAD)/tile.log
	test ! -e $(GRID_BAD)/ir.rst -a ! -e $(GRID_BAD)/bumps.rst -a ! -e $(GRID_BAD)/tile.rst
	@echo "grid_description.py refused the unreadable report, the moved bump and the missing tile, as it must"

# The bump plan must refuse an outline without the keep-out and a missing outline.
bumps-bad:
	rm -rf $(GRID_BAD)/plan
	mkdir -p $(GRID_BAD)/plan
	grep -v TOP_KEEP_OUT $(GRID_TOP)/floorplan/outline.mk > $(GRID_BAD)/plan/outline.mk
	! $(PYTHON) flow/mlu/bumps.py plan $(GRID_BAD)/plan/outline.mk $(GRID_BAD)/plan $(GRID_BAD)/plan \
		$(GRID_BAD)/plan/bumps.toml > $(GRID_BAD)/plan/keep_out.log 2>&1
	grep -q "gives no TOP_KEEP_OUT of 4 numbers" $(GRID_BAD)/plan/keep_out.log
	! $(PYTHON) flow/mlu/bumps.py plan $(GRID_BAD)/plan/none.mk $(GRID_BAD)/plan $(GRID_BAD)/plan \
		$(GRID_BAD)/plan/bumps.toml > $(GRID_BAD)/plan/missing.log 2>&1
	grep -q "none.mk does not exist" $(GRID_BAD)/plan/missing.log
	test ! -e $(GRID_BAD)/plan/bumps.toml
	@echo "bumps.py refused the outline without a keep-out and the missing outline, as it must"

# IR PICTURE
# The worse rail of the block at 1.25 times peak, from the maps that each level's sign-off run wrote.
IR_PICTURE_TOP ?= build/signoff/mlu
IR_PICTURE_TILE ?= build/signoff/mlu_tile

ir-picture:
	mkdir -p $(GRID_OUT)/logs
	$(PYTHON) scripts/ir_picture.py --top $(IR_PICTURE_TOP) --tile $(IR_PICTURE_TILE) --output $(GRID_OUT) \
		> $(GRID_OUT)/logs/ir_picture.log 2>&1 || { cat $(GRID_OUT)/logs/ir_picture.log; exit 1; }
	cat $(GRID_OUT)/logs/ir_picture.log

# The picture must refuse a tile map with a node that has no voltage.
ir-picture-bad:
	rm -rf $(GRID_BAD)/picture
	mkdir -p $(GRID_BAD)/picture/tile/ir $(GRID_BAD)/picture/tile/layout
	cp $(IR_PICTURE_TILE)/ir/VDD.log $(IR_PICTURE_TILE)/ir/VDD.voltage.csv $(GRID_BAD)/picture/tile/ir/
	cp $(IR_PICTURE_TILE)/layout/final.def $(GRID_BAD)/picture/tile/layout/
	sed '3s/,[^,]*$$/,/' $(IR_PICTURE_TILE)/ir/VSS.voltage.csv > $(GRID_BAD)/picture/tile/ir/VSS.voltage.csv
	! $(PYTHON) scripts/ir_picture.py --top $(IR_PICTURE_TOP) --tile $(GRID_BAD)/picture/tile \
		--output $(GRID_BAD)/picture/out > $(GRID_BAD)/picture/picture.log 2>&1
	grep -E "^FAIL  .*VSS.voltage.csv line 3 is not a node" $(GRID_BAD)/picture/picture.log
	test ! -e $(GRID_BAD)/picture/out
	@echo "ir_picture.py refused the tile map with an empty voltage, as it must"

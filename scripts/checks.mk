CHECKS = $(BUILD)/checks

.PHONY: shift-sim shift-sim-tile shift-sim-top shift-sim-bad four-state four-state-bad four-state-netlists
.PHONY: four-state-netlists-bad

# SCAN SHIFT SIMULATION
# Each chain of the final netlists is shifted and compared with the flow's record of it. The top links the
# tile's netlist to its tile instances.
TILE_NETLIST ?= build/mlu_tile/results/6_final.v
TILE_CHAINS ?= build/mlu_tile/scan_chains.json
TOP_NETLIST ?= build/mlu/results/6_final.v
TOP_CHAINS ?= build/mlu/scan_chains.json
SHIFT_SIMULATOR ?= verilator

shift-sim: shift-sim-tile shift-sim-top

shift-sim-tile:
	$(PYTHON) scripts/shift_sim.py tile --netlist $(TILE_NETLIST) --chains $(TILE_CHAINS) \
		--simulator $(SHIFT_SIMULATOR) --out $(CHECKS)/shift_tile

shift-sim-top:
	$(PYTHON) scripts/shift_sim.py top --netlist $(TOP_NETLIST) --chains $(TOP_CHAINS) \
		--tile-netlist $(TILE_NETLIST) --tile-chains $(TILE_CHAINS) \
		--simulator $(SHIFT_SIMULATOR) --out $(CHECKS)/shift_top

# The simulation must refuse a tile whose chain 2 is cut short to its last 100 flops.
SHIFT_BAD = $(CHECKS)/shift_bad

shift-sim-bad:
	mkdir -p $(SHIFT_BAD)
	$(PYTHON) tests/cases/mlu_tile_scan_shortcut.py $(TILE_NETLIST) $(basename $(TILE_CHAINS)).order \
		$(SHIFT_BAD)/mlu_tile.v
	! $(PYTHON) scripts/shift_sim.py tile --netlist $(SHIFT_BAD)/mlu_tile.v --chains $(TILE_CHAINS) \
		--simulator $(SHIFT_SIMULATOR) --out $(SHIFT_BAD) > $(SHIFT_BAD)/shift.log 2>&1
	grep -q "^FAIL  mlu_tile chain 2 (scan_in\[2\] to scan_out\[2\]): 100 measured, " $(SHIFT_BAD)/shift.log
	@echo "shift_sim.py refused the shortened chain, as it must"

# FOUR-STATE RUN
# The RTL starts with every flop unknown. The clock gate model comes from the shift simulation's cells.
FOUR_STATE = $(CHECKS)/four_state
FOUR_STATE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOUR_STATE_MODELS = $(CHECKS)/models

$(FOUR_STATE_MODELS)/asap7_icg.v: scripts/shift_sim.py
	$(PYTHON) scripts/shift_sim.py models $(FOUR_STATE_MODELS)

# Icarus reports each always_comb that reads a constant part-select as a "sorry", which only widens the
# block's sensitivity, so those lines stay in the build log.
four_state_run = ( \
	mkdir -p $(2) && \
	iverilog -g2012 -s four_state_tb -o $(2)/four_state.vvp tb/four_state_tb.sv $(1) $(FOUR_STATE_MODELS)/asap7_icg.v \
		> $(2)/build.log 2>&1 && \
	timeout 600 vvp -n $(2)/four_state.vvp > $(2)/run.log 2>&1 )

four-state: $(FOUR_STATE_MODELS)/asap7_icg.v
	$(call four_state_run,$(FOUR_STATE_RTL),$(FOUR_STATE)) || { tail -n 20 $(FOUR_STATE)/build.log $(FOUR_STATE)/run.log; exit 1; }
	cat $(FOUR_STATE)/run.log
	grep -q "^PASS  four-state:" $(FOUR_STATE)/run.log

# The run must flag a copy of the RTL in which the owed-credit counter has lost its reset.
FOUR_STATE_BAD = $(CHECKS)/four_state_bad

four-state-bad: $(FOUR_STATE_MODELS)/asap7_icg.v
	rm -rf $(FOUR_STATE_BAD)
	mkdir -p $(FOUR_STATE_BAD)
	cp -r rtl $(FOUR_STATE_BAD)/
	patch -s -p1 -d $(FOUR_STATE_BAD) < tests/cases/mlu_owed_credit_no_reset.patch
	! $(call four_state_run,$(addprefix $(FOUR_STATE_BAD)/,$(FOUR_STATE_RTL)),$(FOUR_STATE_BAD))
	grep -q "^FAIL  four-state: first unknown output ingress_credit = x at " $(FOUR_STATE_BAD)/run.log
	@echo "the four-state run flagged the counter without reset, as it must"

# FOUR-STATE RUN ON THE NETLISTS
# The same bench on the synthesized and the final netlists of both levels. Cells are modelled from their
# Liberty functions, as in the shift simulation, so every flop starts unknown here too.
FOUR_STATE_NETLISTS = $(CHECKS)/four_state_netlists
FOUR_STATE_CELLS = $(FOUR_STATE_MODELS)/asap7_cells.v
TOP_SYNTH_NETLIST ?= build/mlu/results/1_2_yosys.v
TILE_SYNTH_NETLIST ?= build/mlu_tile/results/1_2_yosys.v

four-state-netlists: $(FOUR_STATE_MODELS)/asap7_icg.v
	$(call four_state_run,$(TOP_SYNTH_NETLIST) $(TILE_SYNTH_NETLIST) $(FOUR_STATE_CELLS),$(FOUR_STATE_NETLISTS)/synthesized) \
		|| { tail -n 20 $(FOUR_STATE_NETLISTS)/synthesized/build.log $(FOUR_STATE_NETLISTS)/synthesized/run.log; exit 1; }
	grep -q "^PASS  four-state:" $(FOUR_STATE_NETLISTS)/synthesized/run.log
	sed 's/^/synthesized: /' $(FOUR_STATE_NETLISTS)/synthesized/run.log
	$(call four_state_run,$(TOP_NETLIST) $(TILE_NETLIST) $(FOUR_STATE_CELLS),$(FOUR_STATE_NETLISTS)/final) \
		|| { tail -n 20 $(FOUR_STATE_NETLISTS)/final/build.log $(FOUR_STATE_NETLISTS)/final/run.log; exit 1; }
	grep -q "^PASS  four-state:" $(FOUR_STATE_NETLISTS)/final/run.log
	sed 's/^/final: /' $(FOUR_STATE_NETLISTS)/final/run.log

# The run must flag a final netlist in which the buffer that drives ingress_credit reads an undriven net.
FOUR_STATE_NETLISTS_BAD = $(CHECKS)/four_state_netlists_bad

four-state-netlists-bad: $(FOUR_STATE_MODELS)/asap7_icg.v
	rm -rf $(FOUR_STATE_NETLISTS_BAD)
	mkdir -p $(FOUR_STATE_NETLISTS_BAD)
	$(PYTHON) tests/cases/mlu_netlist_credit_open.py $(TOP_NETLIST) $(FOUR_STATE_NETLISTS_BAD)/mlu.v
	! $(call four_state_run,$(FOUR_STATE_NETLISTS_BAD)/mlu.v $(TILE_NETLIST) $(FOUR_STATE_CELLS),$(FOUR_STATE_NETLISTS_BAD))
	grep -q "^FAIL  four-state: first unknown output ingress_credit = [xz] at " $(FOUR_STATE_NETLISTS_BAD)/run.log
	@echo "the four-state run flagged the open credit driver, as it must"

FLAT_OUT ?= build/flat
PYTHON ?= python3
FLAT_THREADS ?= 4

.PHONY: flat-timing flat-timing-bad ir-maps ir-maps-bad

# FLAT TIMING INPUTS
# Each level's netlist and extracted parasitics as its sign-off run wrote them.
FLAT_TOP_SIGNOFF ?= build/signoff/mlu
FLAT_TILE_SIGNOFF ?= build/signoff/mlu_tile
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_TILE_NETLIST ?= $(FLAT_TILE_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF_SS ?= $(FLAT_TOP_SIGNOFF)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_SIGNOFF)/parasitics/FF.spef
FLAT_TILE_SPEF_SS ?= $(FLAT_TILE_SIGNOFF)/parasitics/SS.spef
FLAT_TILE_SPEF_FF ?= $(FLAT_TILE_SIGNOFF)/parasitics/FF.spef
FLAT_SDC_func ?= constraints/mlu_func.sdc
FLAT_SDC_shift ?= constraints/mlu_shift.sdc

# LIBERTY
# The flow's cell lists for each corner, from the tile's configuration. The kit's ICG cells put a condition on
# their falling arc that OpenSTA reads so that a gate held open by SE passes no rising edge, which would leave
# every gated register untimed in shift mode. The sequential libraries are copied without that condition.
FLAT_LIB_CONFIG ?= flow/mlu_tile/config.mk
flat_corner_libs = $$($(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FLAT_LIB_CONFIG)) \
	print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')

$(FLAT_OUT)/liberty/%.list: $(FLAT_LIB_CONFIG)
	mkdir -p $(@D)/$*
	rm -f $@.part
	for file in $(call flat_corner_libs,$(if $(filter SS,$*),WC,BC)); do \
	  case $$file in \
	    *SEQ*) perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $$file > $(@D)/$*/$$(basename $$file); \
	           echo $(@D)/$*/$$(basename $$file) >> $@.part ;; \
	    *) echo $$file >> $@.part ;; \
	  esac; \
	done
	test -s $@.part
	mv $@.part $@

# FLAT TIMING
# One sta session for each mode and corner: setup and hold at SS, hold at FF. A session that stops leaves a FAIL
# line in its report, and the summary fails on it.
flat_session = mkdir -p $(5)/logs && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECKS='$(3)' FLAT_SDC=$(4) \
	FLAT_LIBS="$$(cat $(FLAT_OUT)/liberty/$(2).list)" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(2)) FLAT_REPORT=$(5)/$(1)_$(2).rpt \
	sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(5)/logs/$(1)_$(2).log 2>&1 \
	|| echo "FAIL sta exited with status $$?, see $(5)/logs/$(1)_$(2).log" >> $(5)/$(1)_$(2).rpt

flat-timing: $(FLAT_OUT)/liberty/SS.list $(FLAT_OUT)/liberty/FF.list
	rm -f $(FLAT_OUT)/*.rpt $(FLAT_OUT)/summary.txt
	$(call flat_session,func,SS,setup hold,$(FLAT_SDC_func),$(FLAT_OUT))
	$(call flat_session,shift,SS,setup hold,$(FLAT_SDC_shift),$(FLAT_OUT))
	$(call flat_session,func,FF,hold,$(FLAT_SDC_func),$(FLAT_OUT))
	$(call flat_session,shift,FF,hold,$(FLAT_SDC_shift),$(FLAT_OUT))
	$(PYTHON) scripts/flat_summary.py $(FLAT_OUT)/func_SS.rpt $(FLAT_OUT)/shift_SS.rpt $(FLAT_OUT)/func_FF.rpt \
		$(FLAT_OUT)/shift_FF.rpt --summary $(FLAT_OUT)/summary.txt \
		--inputs "$(FLAT_TOP_NETLIST) with $(FLAT_TILE_NETLIST); at SS $(FLAT_TOP_SPEF_SS) with $(FLAT_TILE_SPEF_SS)"

# The summary must refuse the functional mode with the clock tightened to 500 ps.
FLAT_BAD = $(FLAT_OUT)/bad

flat-timing-bad: $(FLAT_OUT)/liberty/SS.list
	rm -f $(FLAT_BAD)/*.rpt $(FLAT_BAD)/summary.txt
	$(call flat_session,func,SS,setup,tests/cases/mlu_func_500ps.sdc,$(FLAT_BAD))
	! $(PYTHON) scripts/flat_summary.py $(FLAT_BAD)/func_SS.rpt --summary $(FLAT_BAD)/summary.txt > /dev/null
	grep -E "^FAIL  setup at func SS: WNS -[0-9.]+ ps, [0-9]+ endpoints" $(FLAT_BAD)/summary.txt
	@echo "the flat timing summary refused the 500 ps clock, as it must"

# IR MAPS
# The top's map is read at each tile's placement in the database that its sign-off run analysed.
IR_TOP_SIGNOFF ?= build/signoff/mlu
IR_TILE_SIGNOFF ?= build/signoff/mlu_tile
IR_TOP_DB ?= $(IR_TOP_SIGNOFF)/layout/final.odb
IR_OUT = $(FLAT_OUT)/ir

ir-maps:
	mkdir -p $(IR_OUT)
	openroad -python -no_splash -exit scripts/ir_maps.py --top $(IR_TOP_SIGNOFF) --tile $(IR_TILE_SIGNOFF) \
		--top-database $(IR_TOP_DB) > $(IR_OUT)/ir_maps.txt 2>&1 || { cat $(IR_OUT)/ir_maps.txt; exit 1; }
	cat $(IR_OUT)/ir_maps.txt

# The script must refuse a tile whose own drops are eight times those that its sign-off run found.
IR_BAD = $(IR_OUT)/bad

ir-maps-bad:
	rm -rf $(IR_BAD)
	$(PYTHON) tests/cases/mlu_tile_ir_scaled.py $(IR_TILE_SIGNOFF) $(IR_BAD)/tile 8
	! openroad -python -no_splash -exit scripts/ir_maps.py --top $(IR_TOP_SIGNOFF) --tile $(IR_BAD)/tile \
		--top-database $(IR_TOP_DB) > $(IR_BAD)/ir_maps.txt 2>&1
	grep -E "^FAIL  u_tile_0 VSS: [0-9.]+% at 1.25 times peak, over the specification's 3.0%" $(IR_BAD)/ir_maps.txt
	@echo "ir_maps.py refused the scaled tile map, as it must"

CORRELATION_OUT ?= build/correlation
CORRELATION_THREADS ?= 3
PYTHON ?= python3

.PHONY: wire-correlation wire-correlation-bad

# INPUTS
# Each level's database after global routing, the routed database that sign-off extracted, and its SPEF.
CORRELATION_TILE_RUN ?= build/mlu_tile
CORRELATION_TOP_RUN ?= build/mlu
CORRELATION_GRT_DB_mlu_tile ?= $(CORRELATION_TILE_RUN)/results/5_1_grt.odb
CORRELATION_GRT_DB_mlu ?= $(CORRELATION_TOP_RUN)/results/5_1_grt.odb
CORRELATION_DB_mlu_tile ?= build/signoff/mlu_tile/layout/final.odb
CORRELATION_DB_mlu ?= build/signoff/mlu/layout/final.odb
CORRELATION_SPEF_mlu_tile ?= build/signoff/mlu_tile/parasitics/SS.spef
CORRELATION_SPEF_mlu ?= build/signoff/mlu/parasitics/SS.spef
CORRELATION_TILE_VIEWS ?= $(CORRELATION_TILE_RUN)/views

# LEVEL SETTINGS
# Routing layers as the flow sets them. The tree step of each level takes its clock wires from M5.
CORRELATION_SDC_mlu_tile = constraints/mlu_tile_func.sdc
CORRELATION_SDC_mlu = constraints/mlu_func.sdc
CORRELATION_LAYERS_mlu_tile = M2-M6
CORRELATION_LAYERS_mlu = M2-M7
CORRELATION_CLOCK_LAYERS_mlu_tile = M4-M6
CORRELATION_CLOCK_LAYERS_mlu = M4-M7
CORRELATION_CLOCK_WIRE_mlu_tile ?= -layer M5
CORRELATION_CLOCK_WIRE_mlu ?= -layer M5
CORRELATION_TILE_LIB_SS_mlu = $(CORRELATION_TILE_VIEWS)/mlu_tile_slow.lib
CORRELATION_TILE_LIB_FF_mlu = $(CORRELATION_TILE_VIEWS)/mlu_tile_fast.lib

# WIRE VALUES
# The top keeps the platform's values, because the extraction's own read its worst paths further from sign-off.
CORRELATION_PLATFORM_RC = $(FLOW_HOME)/platforms/asap7/setRC.tcl
CORRELATION_RC_mlu_tile ?= flow/mlu_tile/wire_rc.tcl
CORRELATION_RC_mlu ?=

# LIBERTY
# The flow's cells for each corner. The sequential libraries lose the condition on the ICG's falling arc, as
# for the flat timing, so that both read the gates alike.
correlation_corner_libs = $$($(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/mlu_tile/config.mk) \
	print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')

$(CORRELATION_OUT)/liberty/%.list: flow/mlu_tile/config.mk
	mkdir -p $(@D)/$*
	rm -f $@.part
	for file in $(call correlation_corner_libs,$(if $(filter SS,$*),WC,BC)); do \
	  case $$file in \
	    *SEQ*) perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $$file > $(@D)/$*/$$(basename $$file); \
	           echo $(abspath $(@D))/$*/$$(basename $$file) >> $@.part ;; \
	    *) echo $$file >> $@.part ;; \
	  esac; \
	done
	test -s $@.part
	mv $@.part $@

# OPENROAD SESSIONS
# correlation_run LEVEL STEP NAME VARIABLES: a session that stops leaves a FAIL line in its report.
correlation_libs = $$(cat $(CORRELATION_OUT)/liberty/$(2).list) $(CORRELATION_TILE_LIB_$(2)_$(1))
correlation_run = mkdir -p $(CORRELATION_OUT)/$(1)/logs && rm -f $(CORRELATION_OUT)/$(1)/$(3).rpt && \
	CORRELATION_STEP=$(2) CORRELATION_REPORT=$(CORRELATION_OUT)/$(1)/$(3).rpt CORRELATION_OUT=$(CORRELATION_OUT)/$(1) \
	$(4) openroad -no_splash -threads $(CORRELATION_THREADS) -exit scripts/wire_correlation.tcl \
	> $(CORRELATION_OUT)/$(1)/logs/$(3).log 2>&1 \
	|| echo "FAIL openroad exited with status $$?, see $(CORRELATION_OUT)/$(1)/logs/$(3).log" >> $(CORRELATION_OUT)/$(1)/$(3).rpt

# Global routes made again on the database after global routing, and estimates from them with the platform's
# values and with the corrected ones. A report is not made again when its database changes, so remove the level's
# folder then.
correlation_level = CORRELATION_DB=$(CORRELATION_GRT_DB_$(1)) CORRELATION_LIBS="$(call correlation_libs,$(1),SS)" \
	CORRELATION_SDC=$(CORRELATION_SDC_$(1)) CORRELATION_LAYERS=$(CORRELATION_LAYERS_$(1)) \
	CORRELATION_CLOCK_LAYERS=$(CORRELATION_CLOCK_LAYERS_$(1))

$(CORRELATION_OUT)/%/routes.rpt: $(CORRELATION_OUT)/liberty/SS.list scripts/wire_correlation.tcl
	$(call correlation_run,$*,routes,routes,$(call correlation_level,$*))

$(CORRELATION_OUT)/%/estimate.rpt: $(CORRELATION_OUT)/%/routes.rpt $(CORRELATION_RC_mlu_tile) $(CORRELATION_RC_mlu)
	$(call correlation_run,$*,estimate,estimate,$(call correlation_level,$*) \
		CORRELATION_CLOCK_WIRE="$(CORRELATION_CLOCK_WIRE_$*)" CORRELATION_RC_PLATFORM="$(CORRELATION_PLATFORM_RC)" \
		CORRELATION_RC_CORRECTED="$(CORRELATION_PLATFORM_RC) $(CORRELATION_RC_$*)")

# Routed lengths of the database that sign-off extracted
$(CORRELATION_OUT)/%/routed.rpt: $(CORRELATION_OUT)/liberty/SS.list scripts/wire_correlation.tcl
	$(call correlation_run,$*,routed,routed,CORRELATION_DB=$(CORRELATION_DB_$*) \
		CORRELATION_LIBS="$(call correlation_libs,$*,SS)")

# Setup at SS and hold at FF in the functional mode, for each set of parasitics. The estimates are read on the
# database that they were made from, because the sign-off layout renames the tree builder's escaped slashes and
# the SPEF reader takes the two forms apart. The two databases hold the same netlist and placement.
CORRELATION_SOURCES = signoff grt placement grt_corrected placement_corrected
correlation_spef = $(if $(filter signoff,$(2)),$(CORRELATION_SPEF_$(1)),$(CORRELATION_OUT)/$(1)/$(2).spef)
correlation_db = $(if $(filter signoff,$(2)),$(CORRELATION_DB_$(1)),$(CORRELATION_GRT_DB_$(1)))

define correlation_session_rule
$(CORRELATION_OUT)/%/$(1)_$(2).rpt: $(CORRELATION_OUT)/%/estimate.rpt $(CORRELATION_OUT)/liberty/$(2).list
	$$(call correlation_run,$$*,timing,$(1)_$(2),CORRELATION_DB=$$(call correlation_db,$$*,$(1)) \
		CORRELATION_LIBS="$$(call correlation_libs,$$*,$(2))" CORRELATION_SDC=$$(CORRELATION_SDC_$$*) \
		CORRELATION_CHECK=$(if $(filter SS,$(2)),setup,hold) CORRELATION_PARASITICS=$$(call correlation_spef,$$*,$(1)) \
		CORRELATION_PATHS=$(CORRELATION_OUT)/$$*/$(1)_$(2).paths)
endef
$(foreach source,$(CORRELATION_SOURCES),$(foreach corner,SS FF,$(eval $(call correlation_session_rule,$(source),$(corner)))))

# WIRE CORRELATION
CORRELATION_LEVELS ?= mlu_tile mlu
correlation_reports = $(foreach level,$(CORRELATION_LEVELS),$(addprefix $(CORRELATION_OUT)/$(level)/,routes.rpt estimate.rpt routed.rpt \
	$(foreach source,$(CORRELATION_SOURCES),$(source)_SS.rpt $(source)_FF.rpt)))

wire-correlation: $(correlation_reports)
	$(PYTHON) scripts/wire_correlation.py $(foreach level,$(CORRELATION_LEVELS), \
		--level $(level) $(CORRELATION_OUT)/$(level) $(CORRELATION_SPEF_$(level))) \
		--out $(CORRELATION_OUT)

# The script must refuse the tile's sign-off SPEF with one net taken out, and a SPEF that is not there.
CORRELATION_BAD = $(CORRELATION_OUT)/bad
CORRELATION_BAD_NET ?= scan_en

wire-correlation-bad: $(filter $(CORRELATION_OUT)/mlu_tile/%,$(correlation_reports))
	mkdir -p $(CORRELATION_BAD)
	awk -v net=$(CORRELATION_BAD_NET) '/^\*(PORTS|D_NET)/ { map = 0 } /^\*NAME_MAP/ { map = 1 } \
		map && $$2 == net { code = $$1 } /^\*D_NET/ { skip = ($$2 == net || $$2 == code) } !skip { print } \
		/^\*END/ { skip = 0 }' $(CORRELATION_SPEF_mlu_tile) > $(CORRELATION_BAD)/SS_dropped.spef
	! $(PYTHON) scripts/wire_correlation.py --level mlu_tile $(CORRELATION_OUT)/mlu_tile $(CORRELATION_BAD)/SS_dropped.spef \
		--out $(CORRELATION_BAD) > $(CORRELATION_BAD)/dropped.log 2>&1
	grep -q "^FAIL  mlu_tile: net $(CORRELATION_BAD_NET) is routed but SS_dropped.spef has no parasitics for it" \
		$(CORRELATION_BAD)/dropped.log
	! $(PYTHON) scripts/wire_correlation.py --level mlu_tile $(CORRELATION_OUT)/mlu_tile $(CORRELATION_BAD)/absent.spef \
		--out $(CORRELATION_BAD) > $(CORRELATION_BAD)/absent.log 2>&1
	grep -q "^FAIL  mlu_tile: .*absent.spef is missing" $(CORRELATION_BAD)/absent.log
	@echo "wire_correlation.py refused the SPEF without $(CORRELATION_BAD_NET) and the missing SPEF, as it must"

# ROUTED ECO
# As for the tile: the flow's routed database is kept aside and every ECO round starts from that copy. The top
# also repairs setup and hold on the extracted wires.
TOP_PRE_ECO = $(TOP_RESULTS)/5_route_pre_eco
# The tile branch's columns are levelled again on the extracted wires before repair. Hold is repaired to 15 ps,
# because in run 18 the new buffers' wires read 7 ps worse once routed than on the estimate that repair used.
# Setup is repaired to 10 ps, because in run 19 the ingress paths read 3.3 ps worse once the balance hook's new
# spine clock buffers were routed.
TOP_ECO = ECO_SDC=$(abspath constraints/mlu.sdc) ECO_REPAIR_TIMING=1 ECO_REPAIR_SETUP=1 ECO_SETUP_MARGIN=10 \
	ECO_SETUP_OPTIONS=-skip_buffer_removal ECO_HOLD_MARGIN=15 RUN_SCRIPT=$(abspath flow/common/eco.tcl) \
	ECO_BALANCE_TCL=$(abspath flow/mlu/eco_balance.tcl)

.PHONY: top-eco
top-eco: top-route
	$(MAKE) --no-print-directory -f flow/mlu/top.mk -f flow/mlu/eco.mk $(TOP_RESULTS)/5_4_eco.odb TOP_OUT=$(TOP_OUT)

$(TOP_PRE_ECO).odb: $(TOP_RESULTS)/5_3_fillcell.odb
	cp $< $@

$(TOP_PRE_ECO).spef: $(TOP_PRE_ECO).odb flow/common/eco.tcl
	$(TOP_FLOW) run $(TOP_ECO) RUN_LOG_NAME_STEM=5_4_eco_extract ECO_STEP=extract

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_PRE_ECO).spef flow/common/eco.tcl flow/mlu/eco_balance.tcl constraints/mlu.sdc
	$(TOP_FLOW) run $(TOP_ECO) RUN_LOG_NAME_STEM=5_4_eco ECO_STEP=repair
	cp $@ $(TOP_RESULTS)/5_route.odb

# CLOCK LEVEL ON THE GLOBAL ROUTE
# The tree step levels the tile columns on the placement estimate, which read the routed level 10 ps late in run 21
# and 18 ps later than the global route's estimate in run 25, while the global route's estimate read it within
# 4 ps. The columns and the ungated groups are therefore levelled again here, on the global routes, by the same
# hook as the routed ECO, and timing is repaired once more on the new clock.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set ::tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::tile_clock_pins "[$inst getName]/clk"
  }
}

proc clock_levels {label} {
  set spine [mean_clock_arrival clk slow]
  set arrivals {}
  foreach name $::tile_clock_pins {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    lappend arrivals [sta::time_sta_ui [dict get $times clk slow]]
  }
  utl::info FLW 930 [format "%s: spine %.1f ps, tile pins %.1f to %.1f ps, at SS." $label $spine \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

estimate_parasitics -global_routing
clock_levels "Global route, before levelling"

global_route -start_incremental
source $::env(PROJECT_ROOT)/flow/mlu/eco_balance.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
clock_levels "Global route, after levelling"

# TIMING REPAIR
# The port budgets follow the spine's new mean arrival.
set ::clock_tree_built 1
set input_hold_margin $::env(TOP_INPUT_HOLD_MARGIN)
source $::env(TOP_SDC)
set_clock_uncertainty -hold [expr {8 + $::env(TOP_TILE_HOLD_MARGIN)}] [get_pins $::tile_clock_pins]
# The nets edited above stay marked in the estimator after a global-route estimate, and repair then stops with
# EST-0104, so a placement estimate clears them first.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide

# TIMING REPAIR AFTER THE TREE
# The port budgets count from the built tree's mean arrival, so the SDC is read again before repair.
set ::clock_tree_built 1
set outer_setup_margin 15
set outer_hold_margin 40
source $::env(TILE_SDC)
estimate_parasitics -placement
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# PORT BUDGETS
# The SDC is read again now that the tree is built, so port delays count from the registers' mean arrival.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

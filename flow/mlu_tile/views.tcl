# ONE CORNER
# Each corner is written in a session of its own, because with several corners loaded every view would get
# the slow corner's clock-to-output.
foreach file $::env(TILE_LIBS) {
  read_liberty $file
}
read_db $::env(TILE_DB)
read_spef $::env(TILE_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
set views_without_drivers 1
source constraints/mlu_tile.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name mlu_tile_$::env(TILE_CORNER) $::env(TILE_VIEWS)/mlu_tile_$::env(TILE_CORNER).lib
if {$::env(TILE_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/mlu_tile.lef
}

# ONE CORNER
# Each corner is written in a session of its own, because with several corners loaded every view would get
# the slow corner's clock-to-output.
foreach file $::env(TILE_LIBS) {
  read_liberty $file
}
read_db $::env(TILE_DB)

# PARASITICS
# A placed tile has neither extraction nor clock tree, so its views take the placement estimate and ideal clocks.
# They serve only the top's early check.
set routed [expr {$::env(TILE_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(TILE_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# CONSTRAINTS
set ::clock_tree_built $routed
set views_without_drivers 1
source constraints/mlu_tile.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
}

# VIEWS
write_timing_model -library_name mlu_tile_$::env(TILE_CORNER) $::env(TILE_VIEWS)/mlu_tile_$::env(TILE_CORNER).lib
if {$::env(TILE_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/mlu_tile.lef
}

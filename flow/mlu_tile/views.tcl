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

  # The views' clock arcs are scalars taken at one clock slew. The top's tile branch delivers about 40 ps at the
  # slow corner and 30 ps at the fast one (run 8), and at zero slew the views read hold on the spine's land_data
  # wires 7 ps better than flat timing.
  set_input_transition [dict get {slow 40 typical 35 fast 30} $::env(TILE_CORNER)] [get_ports clk]
}

# VIEWS
set view $::env(TILE_VIEWS)/mlu_tile_$::env(TILE_CORNER).lib
write_timing_model -library_name mlu_tile_$::env(TILE_CORNER) $view

# The views' setup and hold are scalars taken at a sharp input edge, and the top delivered up to 700 ps of slew
# to the far tiles' scan and land_valid pins, where flat timing read 12 ps worse than the top (run 19). Every
# signal input therefore gets a transition limit of 150 ps, so that the top repairs such nets.
set stream [open $view]
set text [read $stream]
close $stream
regsub -all {(pin\("(?!VDD"|VSS")[^"]*"\) \{\n(\s+)direction : input;)} $text "\\1\n\\2max_transition : 150;" text
set stream [open $view w]
puts -nonewline $stream $text
close $stream

# MEAN ARRIVAL
# The top balances its tile branch to the registers' mean arrival behind the clock pin, so it goes beside the view.
if {$routed} {
  set stream [open $::env(TILE_VIEWS)/mlu_tile_$::env(TILE_CORNER).arrival w]
  puts $stream [format "mean_register_arrival %.1f" [mean_clock_arrival clk]]
  close $stream
}
if {$::env(TILE_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/mlu_tile.lef
}

source /opt/signoff/sdc.tcl

# TILE INSERTION DELAY
# Each view comes with the mean arrival of the tile's registers behind its clock pin, which is what the tile's
# port budgets and flat timing count from. The midpoint of the view's earliest and latest clock tree path lay
# 10 ps below it at the slow corner.
proc tile_insertion {libs} {
  foreach file $libs {
    if {![string match *mlu_tile* [file tail $file]]} continue
    set arrival_file "[file rootname $file].arrival"
    if {![file exists $arrival_file]} {
      utl::error FLW 911 "$arrival_file is missing, so the tile's views must be written again"
    }
    set stream [open $arrival_file]
    set text [read $stream]
    close $stream
    if {![regexp {^mean_register_arrival ([-\d.]+)\s*$} $text -> value]} {
      utl::error FLW 915 "$arrival_file holds no mean_register_arrival"
    }
    return $value
  }
  utl::error FLW 916 "no view of mlu_tile among $libs"
}
set tile_insertion [tile_insertion $::env(SLOW_LIB_FILES)]
set tile_insertion_fast [tile_insertion $::env(FAST_LIB_FILES)]

# ARRIVALS
# Both figures are midway between early and late, in ps, as the port budgets count them.
proc spine_arrival {{corner slow}} {
  estimate_parasitics -placement
  return [mean_clock_arrival clk $corner]
}

proc tile_pin_arrivals {{corner slow}} {
  set arrivals {}
  foreach name $::tile_clock_pins {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    lappend arrivals [sta::time_sta_ui [dict get $times clk $corner]]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# BUFFERS BY HAND
# The resizer's insert_buffer stops on the parasitics of nets just edited here (EST-0104), so clock buffers are
# added in the database. Each drives the named pins from the net that they were on.
proc add_buffer {pins master name location} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set iterms {}
  foreach pin $pins {
    set split [string last / $pin]
    lappend iterms [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
  }
  set input [[lindex $iterms 0] getNet]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  if {$input ne "NULL"} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $output
  $inst setLocation {*}[lmap value $location {expr {round($value * $units)}}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# CLOCK PLAN
# The release 1.0 plan (split) gives the tile pins a branch of their own from the clock port. The tap plan roots
# the same branch on the spine's tree where it first splits, and the columns plan hangs the tile pins on the
# spine's trunk at each column (pre_cts.tcl).
if {$::env(TOP_CLOCK_PLAN) eq "columns"} {
  source $::env(PROJECT_ROOT)/flow/mlu/clock_columns.tcl
} elseif {$::env(TOP_CLOCK_PLAN) eq "tap"} {
  source $::env(PROJECT_ROOT)/flow/mlu/clock_tap.tcl
  source $::env(PROJECT_ROOT)/flow/mlu/clock_split.tcl
} else {
  source $::env(PROJECT_ROOT)/flow/mlu/clock_split.tcl
}

# PORT BUDGETS
# The SDC is read again now that the tree is built, so port delays count from the registers' mean arrival.
set ::clock_tree_built 1
set input_hold_margin $::env(TOP_INPUT_HOLD_MARGIN)
source $::env(TOP_SDC)

# HOLD INTO THE TILES
# The placement and global-route estimates read hold from the spine into the tile pins 25 to 41 ps better than
# the extracted wires under the earlier tree (runs/14), mostly because they clocked the gated dispatch registers
# late. The single tree over the gates (runs/13) narrows that error, so the flow repairs these paths 20 ps beyond
# its margin. The later stages read it from the written SDC. Sign-off's own constraints do not carry it.
set_clock_uncertainty -hold [expr {8 + $::env(TOP_TILE_HOLD_MARGIN)}] [get_pins $::tile_clock_pins]

# REPAIR
# The ingress and reset inputs need many hold buffers against the 0.57 ns tree, and the tile inputs their margin
# above, far more than the default fifth of the instance count that repair may add.
estimate_parasitics -placement
if {$::env(TOP_HOLD_CELLS) eq ""} {
  repair_timing_helper -max_buffer_percent 60
} else {
  # A delay cell gives two to three times a small buffer's delay for its area, so hold takes fewer cells. The cells
  # are freed for the hold repair alone, after setup, so that no other repair buffers a net with them.
  repair_timing_helper -setup -max_buffer_percent 60
  set hold_cells [get_lib_cells $::env(TOP_HOLD_CELLS)]
  unset_dont_use $hold_cells
  repair_timing_helper -hold -max_buffer_percent 60
  set_dont_use $hold_cells
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

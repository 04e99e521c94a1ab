proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_state {name} {
  set file $::env(REPORTS_DIR)/$name.rpt
  set slacks {}
  foreach corner {slow fast} {
    dict set slacks $corner setup [sta::worst_slack -corner $corner -max]
    dict set slacks $corner hold [sta::worst_slack -corner $corner -min]
  }
  set report [open $file w]
  dict for {corner values} $slacks {
    dict for {check slack} $values {
      puts $report [format "%-5s %-5s %7.1f ps" $corner $check $slack]
    }
  }
  close $report
  foreach corner {slow fast} {
    report_check_types -scenes $corner -max_slew -max_capacitance -violators >> $file
  }
  return $slacks
}

# LIBRARIES
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}

# ROUTED DATABASE
read_db $::env(RESULTS_DIR)/5_route_pre_eco.odb
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS
# The extractor rewrites every wire that it reads, and the detailed router finds false violations all over the
# rewritten wires. The routed database is therefore extracted in a session of its own that writes only the SPEF.
set pre_eco_spef $::env(RESULTS_DIR)/5_route_pre_eco.spef
if {$::env(ECO_STEP) eq "extract"} {
  extract $pre_eco_spef
  exit
}

# The placement estimate goes in first and the extracted values over it. Timing and the slew checks then read
# the extracted values, while repair_design still has an estimate for every wire that it builds.
estimate_parasitics -placement
read_parasitics $pre_eco_spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set before [report_state 5_eco_before]

# SLEW REPAIR
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose

# TIMING REPAIR
# The top's paths read up to 100 ps worse on extracted wires than on the global route's estimate, so the top
# repairs setup and hold here on the extracted values as well. Setup goes first, since hold buffers must not
# take the setup slack that it leaves.
if {$::env(ECO_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose
}

# LEGALIZATION
# Every cell that repair left alone is locked, so that only new and resized cells move.
set locked {}
set added {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name]} {
    lappend added $name
  }
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}

# A new cell that abuts a locked one can leave the neighbour's pin without an access point, which stopped the
# router with DRT-1231 on a tile (run 9), so new cells keep one site clear on each side.
if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: $changed new or resized cells"

# ROUTING
# The router can stop with DRT-1231 on a pin that it finds without an access point, on nets that the ECO did not
# touch. The wires of every net on that cell and on the cells within 2 um of it are then taken out and routed
# again, up to three times.
proc unroute_around {pin} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no cell for $pin"
  }
  set box [$inst getBBox]
  set margin [expr {2 * $units}]
  set nets {}
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {[$near xMax] < [$box xMin] - $margin || [$near xMin] > [$box xMax] + $margin} continue
    if {[$near yMax] < [$box yMin] - $margin || [$near yMin] > [$box yMax] + $margin} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO: [dict size $nets] nets unrouted around $pin"
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt
set log $::env(LOG_DIR)/5_4_eco.log
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  } message]
  if {!$failed} break
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set stream [open $log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {![llength $pins]} {
    error "ECO: DRT-1231 without a pin in $log"
  }
  global_route -start_incremental
  unroute_around [lindex $pins end]
  global_route -end_incremental
}
if {[file size $::env(REPORTS_DIR)/5_eco_drc.rpt] > 0} {
  error "ECO: detailed routing left violations, see $::env(REPORTS_DIR)/5_eco_drc.rpt"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database goes out under its final name only once the checks below have passed.
write_db $::env(RESULTS_DIR)/5_4_eco_unchecked.odb

# TIMING AFTER THE ECO
extract $::env(RESULTS_DIR)/5_4_eco.spef
read_parasitics $::env(RESULTS_DIR)/5_4_eco.spef
set after [report_state 5_eco_after]

# CHECKS
# The ECO may not add a timing miss, and it must leave no slew or capacitance miss behind.
foreach {corner check} {slow setup slow hold fast hold} {
  set old [dict get $before $corner $check]
  set new [dict get $after $corner $check]
  puts [format "ECO: %s %s %.1f ps before, %.1f ps after" $corner $check $old $new]
  if {$new < min($old, 0.0)} {
    error "ECO: $corner $check slack fell below zero"
  }
}
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts "ECO: $slews slew and $loads capacitance misses after routing"
if {$slews + $loads > 0} {
  error "ECO: misses remain, see $::env(REPORTS_DIR)/5_eco_after.rpt"
}
file rename -force $::env(RESULTS_DIR)/5_4_eco_unchecked.odb $::env(RESULTS_DIR)/5_4_eco.odb

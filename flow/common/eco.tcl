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

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The router writes a held clock wire back without its rule entries (see ROUTING), and junctions point at entry
# indices, so both are left out and the digest covers only the wire's geometry.
proc wire_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set digest {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    set opcode [expr {[$wire getOpcode $index] & 31}]
    if {$opcode == 3} continue
    if {$opcode == 2} {
      lappend digest junction
      continue
    }
    lappend digest $opcode:[$wire getData $index]
  }
  return $digest
}

proc ends_on_pin {net xlines ylines} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint_ext] x y extension
    if {$extension != 0} continue
    if {![dict exists $xlines $x] && ![dict exists $ylines $y]} continue
    foreach box $boxes {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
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

# ROUTED STATE BEFORE REPAIR
set masters {}
set places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  dict set places $name [list {*}[$inst getLocation] [$inst getOrient]]
}
set pins {}
set wires {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins [$net getName] [net_pins $net]
  dict set wires [$net getName] [wire_digest $net]
}

# CLOCK BALANCE
# A level can level its clock branches on the extracted wires here, ahead of repair.
# The edits are made in the database, so the wire estimate is made again for the new nets (EST-0104 otherwise)
# and the extracted values go back over it.
# A net that the hook splits keeps its old wire, which no longer reaches the pin that moved, so such wires are
# removed here, and the nets are routed with the others below.
if {[info exists ::env(ECO_BALANCE_TCL)]} {
  source $::env(ECO_BALANCE_TCL)
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      puts "ECO: wire of $name removed after the balance hook"
      odb::dbWire_destroy [$net getWire]
    }
  }
  estimate_parasitics -placement
  read_parasitics $pre_eco_spef
}

# TIMING REPAIR
# Paths read worse on extracted wires than on the global route's estimate (up to 100 ps at the top), so setup
# and hold are repaired here on the extracted values as well. Setup goes first, since hold buffers must not
# take the setup slack that it leaves. The fillers come out first, so that new cells go into free sites and no
# placed cell has to make room.
# At the top, setup repair stopped with GRT-0703 at its first move, a buffer removal, in five rounds of run 19.
# Without buffer removal it ran through on the same database, so the top repairs setup that way
# (ECO_SETUP_OPTIONS in flow/mlu/eco.mk).
# Timing is repaired ahead of slew, with the nets on the ports and the cells on them held (hardened tiles aside),
# and on the placement estimate under the extracted values, as in the round that ran through.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_parasitics $pre_eco_spef
if {$::env(ECO_REPAIR_TIMING)} {
  set port_nets {}
  set port_cells {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend port_nets [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lappend port_cells [get_cells [[$iterm getInst] getName]]
    }
  }
  set port_cells [lsort -unique $port_cells]
  set_dont_touch $port_nets
  set_dont_touch $port_cells
  if {$::env(ECO_REPAIR_SETUP)} {
    set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
    set setup_options [expr {[info exists ::env(ECO_SETUP_OPTIONS)] ? $::env(ECO_SETUP_OPTIONS) : {}}]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose {*}$setup_options
  }
  set hold_cells {}
  if {[info exists ::env(ECO_HOLD_CELLS)] && $::env(ECO_HOLD_CELLS) ne ""} {
    set hold_cells [get_lib_cells $::env(ECO_HOLD_CELLS)]
    unset_dont_use $hold_cells
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10 -verbose
  if {[llength $hold_cells]} {
    set_dont_use $hold_cells
  }
  unset_dont_touch $port_nets
  unset_dont_touch $port_cells
}

# SLEW REPAIR
# The timing repair's incremental routes leave the resizer on global-route parasitics, and at the tile
# repair_design then stopped with RSZ-0074 on a net whose held wire the global route did not fully read (run 20).
# The placement estimate and the extracted values are therefore set again first, as for the timing repair.
estimate_parasitics -placement
read_parasitics $pre_eco_spef
repair_design -slew_margin 20 -cap_margin 20 -verbose

# PLACEMENT OF NEW CELLS
# Every cell that was there before is locked where it stands, so legalization can only move the new cells and
# the resized ones. A resized cell can be wider than before and overlap its neighbour (run 18 at the top), and
# its nets are routed again in any case.
set locked {}
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $name
    continue
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
set shifted {}
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    if {$name in $resized} {
      lappend shifted $name
    } else {
      lappend moved $name
    }
  }
}
puts "ECO: [llength $added] new cells, [llength $resized] resized ([llength $shifted] of them shifted), [llength $moved] placed cells moved"
if {[llength $moved]} {
  error "ECO: placed cells moved: [lrange $moved 0 9]"
}

# NETS TO ROUTE
# The resizer leaves the old wire on a net that it splits, and that wire still reaches the pins that moved to
# the new net. Nets whose pins changed, or that reach a new or resized cell, therefore lose their wires and are
# routed from the global route, while every other wire is held as it stands.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach name [concat $added $resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# The first route split its wires at the boundaries of its routing boxes, which lie on the gcell lines, and a
# piece that ends on such a line without an extension reads as a connection to any pin of its net under that
# end. A box that starts on that line and holds none of the pin's access points then stops the router with
# DRT-1231 (seen on an SE pin of the tile and an SI pin of the spine). Nets with such an end on one of their
# pins are routed again as well.
set grid [$block getGCellGrid]
set xlines {}
foreach x [$grid getGridX] {
  dict set xlines $x 1
}
set ylines {}
foreach y [$grid getGridY] {
  dict set ylines $y 1
}
set split 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
  if {[ends_on_pin $net $xlines $ylines]} {
    dict set touched [$net getName] $net
    incr split
  }
}

set unrouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "ECO: [dict size $touched] nets to route, $unrouted of them unrouted, $split held nets split on a pin"

# ROUTING
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt

# The router holds the clock tree's wires to their non-default spacing once it reads them back from the
# database, and then finds about 600 violations against the supply rails in wires that it passed when it built
# them. The rules are set aside while it routes and put back on the nets afterwards. Every rule here doubles
# the spacing only, so the held clock wires keep their geometry.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
set ruled 0
foreach name [dict keys $touched] {
  if {[dict exists $rules $name]} {
    incr ruled
  }
}
puts "ECO: [dict size $rules] nets with non-default rules, $ruled of them to route"

file delete -force $::env(REPORTS_DIR)/5_eco_drc.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
if {[file size $::env(REPORTS_DIR)/5_eco_drc.rpt] > 0} {
  error "ECO: detailed routing left violations, see $::env(REPORTS_DIR)/5_eco_drc.rpt"
}

set rerouted 0
dict for {name digest} $wires {
  if {[dict exists $touched $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_digest $net] ne $digest} {
    incr rerouted
  }
}
puts "ECO: $rerouted held nets rerouted to clear violations"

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
# The ECO may not add a timing miss, and it must leave no slew or capacitance miss behind. A miss that was there
# before may move by 1 ps, the extraction's noise around new wires: the tile's merged constraints time scan_en at
# 1 GHz, which neither sign-off mode does, and that path read -4.3 ps before and -4.4 ps after a clean ECO (run 16).
foreach {corner check} {slow setup slow hold fast hold} {
  set old [dict get $before $corner $check]
  set new [dict get $after $corner $check]
  puts [format "ECO: %s %s %.1f ps before, %.1f ps after" $corner $check $old $new]
  set allowed [expr {$old < 0.0 ? $old - 1.0 : 0.0}]
  if {$new < $allowed} {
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

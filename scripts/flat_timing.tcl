proc fail {text} {
  puts "FLAT FAIL $text"
  puts $::report "FAIL $text"
  close $::report
  exit 1
}

# Block port, tile T or spine
proc level_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name $pin]
  if {[regexp {^u_tile_(\d+)/} $name -> tile]} {
    return "tile $tile"
  }
  return spine
}

# Wire edges out of a pin
proc fanout {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  set count 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      $edges next
      incr count
    }
    $edges finish
  }
  return $count
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report [open $::env(FLAT_REPORT) w]
puts $report "SESSION $mode $corner $::env(FLAT_CHECKS)"

if {[catch {

# LIBRARIES AND NETLISTS
suppress_msg 1212
foreach file $::env(FLAT_LIBS) {
  read_liberty $file
}
# The tile's netlist is read last, because a later module definition replaces an earlier one, and a stub of
# mlu_tile in the block's netlist must not stand in for the tile.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design mlu

# LINK CHECK
# A module or cell that did not link stays a leaf without a Liberty cell.
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $inst]
  }
}
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mlu_tile" *] {get_full_name $cell}]]
puts $report "LINK [llength [sta::network_leaf_instances]] leaf cells, [llength $tiles] tiles ([join $tiles { }]), [llength $unlinked] unlinked"
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances did not link, first [lrange $unlinked 0 4]"
}
if {![llength $tiles]} {
  fail "no instance of mlu_tile in mlu"
}
foreach tile $tiles {
  if {![llength [get_cells -quiet $tile/*]]} {
    fail "$tile holds no cells"
  }
}

# PARASITICS
proc read_parasitics {tiles} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
}
read_parasitics $tiles

# CONSTRAINTS
# The SDC's port budgets count from the mean arrival of the propagated tree, which here spans the spine's and
# every tile's registers.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A set_load does not reach a net whose model the timer reduced for the mean arrival, so every SPEF is read
# again, the block's first, because the tiles' nets join the block's at the tile pins.
read_parasitics $tiles

# REFERENCE
# The mean arrival that the port budgets count from, and the means of the spine's and the tiles' registers alone.
# The top's own sign-off counts from the spine's mean, so the three agree only while the tiles are balanced.
lassign [::clock_arrival::measure clk] name pins means
set levels {}
dict for {pin corners} $pins {
  set level [lindex [level_of $pin] 0]
  dict for {scene time} $corners { dict lappend levels $level $time }
}
if {![dict exists $levels spine] || ![dict exists $levels tile]} {
  fail "no propagated clk arrival at the registers of both levels"
}
set level_means [dict map {level times} $levels { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
puts $report [format "REFERENCE %s %s all %.1f spine %.1f tiles %.1f" $mode $corner [sta::time_sta_ui [lindex [dict values $means] 0]] \
  [sta::time_sta_ui [dict get $level_means spine]] [sta::time_sta_ui [dict get $level_means tile]]]

# ANNOTATION CHECK
# Drivers without a load have no net in the SPEF (spare inputs, the tree's dummy loads), so they are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set partial {}
set floating 0
set list ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set list missing
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set list partial
  } elseif {$list eq "partial" && [string trim $line] ne ""} {
    lappend partial [string trim $line]
  } elseif {$list eq "missing" && [string trim $line] ne ""} {
    if {[fanout [string trim $line]]} {
      lappend missing [string trim $line]
    } else {
      incr floating
    }
  }
}
if {$list ne "partial"} {
  fail "report_parasitic_annotation gave no counts"
}
puts $report "ANNOTATION [llength $missing] drivers unannotated, [llength $partial] partially, $floating without a load"
if {[llength $missing] || [llength $partial]} {
  fail "[llength $missing] drivers unannotated and [llength $partial] partially annotated, first [lrange [concat $missing $partial] 0 4]"
}

# SLACK
# Each path group gives its five worst endpoints, and the five worst of those are reported
set worst_paths {}
foreach check $::env(FLAT_CHECKS) {
  set side [dict get {setup max hold min} $check]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violating [sta::endpoint_violation_count $side]
  puts $report [format "RESULT %s %s %s %.1f %.1f %d" $mode $corner $check $worst $total $violating]

  # Violations by level
  set classes {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set key "[lindex [level_of [get_property $end startpoint]] 0] [lindex [level_of [get_property $end endpoint]] 0]"
    set slack [get_property $end slack]
    if {[dict exists $classes $key]} {
      lassign [dict get $classes $key] count least worst_end
      if {$slack < $least} {
        set worst_end $end
      }
      dict set classes $key [list [incr count] [expr {min($least, $slack)}] $worst_end]
    } else {
      dict set classes $key [list 1 $slack $end]
    }
  }
  dict for {key value} $classes {
    puts $report [format "CLASS %s %s %s %s %s %d %.1f" $mode $corner $check {*}$key {*}[lrange $value 0 1]]
    lappend worst_paths [list $side [get_property [lindex $value 2] endpoint]]
  }

  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
    lappend ends [list [get_property $end slack] $end]
  }
  set rank 0
  foreach entry [lrange [lsort -real -index 0 $ends] 0 4] {
    lassign $entry slack end
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    puts $report [format "PATH %s %s %s %d %.1f %s | %s | %s | %s" $mode $corner $check [incr rank] $slack \
      [level_of $start] [level_of $finish] [get_full_name $start] [get_full_name $finish]]
    lappend worst_paths [list $side $finish]
  }
}

puts $report ""
foreach entry $worst_paths {
  lassign $entry side finish
  sta::redirect_string_begin
  report_checks -path_delay $side -to $finish -fields {slew cap fanout} -digits 1
  puts -nonewline $report [sta::redirect_string_end]
}

} message]} {
  fail "sta stopped: $message"
}
puts $report "DONE"
close $report
puts "FLAT DONE $mode $corner"

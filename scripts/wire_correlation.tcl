proc fail {text} {
  puts "CORRELATION FAIL $text"
  puts $::report "FAIL $text"
  close $::report
  exit 1
}

proc libraries {} {
  suppress_msg 1212
  foreach file $::env(CORRELATION_LIBS) {
    read_liberty $file
  }
}

# The SDC names its files from the project root, and its port budgets count from the propagated tree.
proc constrain {} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set here [pwd]
  cd $::root
  source $::env(CORRELATION_SDC)
  cd $here
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

proc wire_rc {files} {
  foreach file $files {
    source $file
  }
}

proc record_rc {name} {
  set scene [sta::cmd_scene]
  sta::redirect_string_begin
  report_layer_rc
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\s*(M\d|V\d)\s*\|} $line]} {
      puts $::report "RC $name [string map {| { }} [string trim $line]]"
    }
  }
  puts $::report [format "WIRE %s signal %.6g %.6g clock %.6g %.6g" $name \
    [expr {[est::wire_signal_resistance $scene] * 1e-9}] [expr {[est::wire_signal_capacitance $scene] * 1e9}] \
    [expr {[est::wire_clk_resistance $scene] * 1e-9}] [expr {[est::wire_clk_capacitance $scene] * 1e9}]]
}

# Each instance with its master, and each net with its pin count, so that two databases can be compared
proc write_netlist {file} {
  set stream [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    puts $stream "cell [$inst getName] [[$inst getMaster] getName]"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      puts $stream "net [$net getName] [llength [$net getITerms]] [llength [$net getBTerms]]"
    }
  }
  close $stream
}

proc read_parasitics {file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef $file
  sta::set_path_divider /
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

set root [pwd]
set step $::env(CORRELATION_STEP)
set out $::env(CORRELATION_OUT)
file mkdir $out
set report [open $::env(CORRELATION_REPORT) w]
puts $report "SESSION $step"

if {[catch {

# GLOBAL ROUTES
# The routed database has no global routes to estimate from, and the router leaves a routed net alone, so the
# routes are made again on the database that global routing wrote, with the flow's layers and settings. They are
# kept as segments, from which the estimates are made again in seconds.
proc routing_layers {} {
  set_global_routing_layer_adjustment $::env(CORRELATION_LAYERS) 0.25
  set_routing_layers -clock $::env(CORRELATION_CLOCK_LAYERS)
  set_routing_layers -signal $::env(CORRELATION_LAYERS)
}

if {$step eq "routes"} {
  libraries
  read_db $::env(CORRELATION_DB)
  constrain
  routing_layers
  pin_access
  global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
  grt::write_segments $out/routes.segments
  report_wire_length -net * -global_route -verbose -file $out/grt_wires.txt
  write_netlist $out/grt_netlist.txt

  set clocks [open $out/clock_nets.txt w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $clocks [$net getName]
    }
  }
  close $clocks
}

# ESTIMATES
# With the platform's values and with the corrected ones. The tree step sets its clock wires from M5 after the
# platform's values.
if {$step eq "estimate"} {
  libraries
  read_db $::env(CORRELATION_DB)
  constrain
  routing_layers
  grt::read_segments $out/routes.segments
  foreach set {platform corrected} {
    wire_rc $::env(CORRELATION_RC_[string toupper $set])
    if {$::env(CORRELATION_CLOCK_WIRE) ne ""} {
      set_wire_rc -clock {*}$::env(CORRELATION_CLOCK_WIRE)
    }
    record_rc $set
    set suffix [expr {$set eq "platform" ? "" : "_$set"}]
    estimate_parasitics -global_routing -spef_file $out/grt$suffix.spef
    estimate_parasitics -placement -spef_file $out/placement$suffix.spef
  }
}

# ROUTED WIRES
if {$step eq "routed"} {
  libraries
  read_db $::env(CORRELATION_DB)
  report_wire_length -net * -detailed_route -verbose -file $out/routed_wires.txt
  write_netlist $out/routed_netlist.txt
}

# TIMING
# One corner and one set of parasitics for each session, read before the SDC places its port budgets on the
# tree and again after, because the timer keeps the reduced model of a net that the SDC's arrival search used.
if {$step eq "timing"} {
  set check $::env(CORRELATION_CHECK)
  set side [dict get {setup max hold min} $check]
  puts $report "INPUT $::env(CORRELATION_DB) $::env(CORRELATION_PARASITICS)"
  libraries
  read_db $::env(CORRELATION_DB)
  read_parasitics $::env(CORRELATION_PARASITICS)
  constrain
  read_parasitics $::env(CORRELATION_PARASITICS)

  # Annotation
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  set list ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set list missing
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set list partial
    } elseif {$list eq "missing" && [string trim $line] ne "" && [fanout [string trim $line]]} {
      lappend missing [string trim $line]
    }
  }
  if {$list ne "partial"} {
    fail "report_parasitic_annotation gave no counts"
  }
  puts $report "ANNOTATION [llength $missing] drivers with loads unannotated"
  if {[llength $missing]} {
    fail "[llength $missing] drivers unannotated, first [lrange $missing 0 4]"
  }

  # Endpoint slacks
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $report [format "SLACK %s %.3f %s %s" $check [sta::time_sta_ui [$end slack]] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
  }
  puts $report [format "WORST %s %.3f" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]]

  # Clock arrival at the register pins, midway between early and late, as the SDC measures it
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      puts $report [format "SINK %s %s %.3f" $clock [get_full_name $pin] \
        [sta::time_sta_ui [lindex [dict values $corners] 0]]]
    }
  }

  report_checks -path_delay $side -group_path_count 5 -fields {slew cap} -digits 1 > $::env(CORRELATION_PATHS)
}

} message]} {
  fail "openroad stopped: $message"
}
puts $report "DONE"
close $report
puts "CORRELATION DONE $step"

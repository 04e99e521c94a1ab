set report [open $::env(PORTS_OUT) w]
puts $report "SESSION $::env(PORTS_SIDE) $::env(PORTS_MODE) $::env(PORTS_CORNER)"

# LIBRARIES AND NETLIST
suppress_msg 1212
foreach file $::env(PORTS_LIBS) {
  read_liberty $file
}
read_verilog $::env(PORTS_NETLIST)
link_design $::env(PORTS_TOP)
set_cmd_units -time ps

# CONSTRAINTS
# The clocks stay ideal while the mode's file is read, so that every port delay counts from the clock port
# instead of the tree's mean arrival. The model has no register to refer to, and both sides must count alike.
source $::env(PORTS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$::env(PORTS_SPEF) ne ""} {
  read_spef $::env(PORTS_SPEF)
}

# SLACK AT EACH PORT
# Once with the mode's derates and once without them, because the model is written without derates. Clock ports
# are left out, and a port without a timing edge inside reads as untimed.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc connected {name} {
  set edges 0
  foreach vertex [[sta::find_pin $name] vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    foreach iterator [list [$vertex in_edge_iterator] [$vertex out_edge_iterator]] {
      while {[$iterator has_next]} {
        $iterator next
        incr edges
      }
      $iterator finish
    }
  }
  return $edges
}

proc port_slacks {label} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $::clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    set timed [connected $name]
    foreach side {max min} {
      set slack INF
      if {$timed} {
        set slack [get_property $port slack_$side]
      }
      puts $::report "SLACK $label $side $direction $name $slack"
    }
  }
}

port_slacks with
unset_timing_derate
port_slacks without
puts $report DONE
close $report

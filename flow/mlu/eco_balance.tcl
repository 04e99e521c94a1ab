# TILE CLOCK COLUMNS
# The tree step levels the tile pins on the placement estimate, but the routed tile branch has come out up to
# 26 ps early (run 18) and up to 52 ps late (run 19) against the spine, with the columns spread by 26 to 36 ps.
# Each column is brought to the spine registers' mean arrival less the tile's own insertion delay, which is where
# flat timing and the port budgets count from. A column that is early gets delay buffers in front of its buffer.
# Where the latest column is late, the spine's own delay chain behind the clock port is first lengthened by one buffer
# for each 24 ps of it (a BUFx4 driving the next, at SS), rounded to the nearest, so that every column is then
# early or level. The port budgets move with the spine's mean arrival.
set delay_step 24.0
set block [ord::get_db_block]

proc column_arrival {driver} {
  set latest {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $driver} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    lappend latest [sta::time_sta_ui [dict get $times clk slow]]
  }
  return [tcl::mathfunc::max {*}$latest]
}

set columns {}
foreach inst [$block getInsts] {
  if {[regexp {^tile_clock_0_\d+$} [$inst getName]]} {
    dict set columns [$inst getName] [column_arrival $inst]
  }
}
if {[dict size $columns] == 0} {
  error "ECO: no tile clock column buffers (tile_clock_0_*) found"
}

set insertion ""
foreach file $::env(SLOW_LIB_FILES) {
  if {[file tail $file] eq "mlu_tile_slow.lib"} {
    set stream [open "[file rootname $file].arrival"]
    regexp {mean_register_arrival ([-\d.]+)} [read $stream] -> insertion
    close $stream
  }
}
if {$insertion eq ""} {
  error "ECO: no mean_register_arrival beside mlu_tile_slow.lib"
}
set target [expr {[mean_clock_arrival clk slow] - $insertion}]
puts [format "ECO: tile clock pins due at %.1f ps (spine registers less %.1f ps inside the tile)" $target $insertion]

# UNGATED GROUPS
# The tree builder levels the ungated groups against the gated branches with delay buffers ahead of each group's
# root, and on the extracted wires of run 19 one group came out 50 ps after the spine's mean, which put its port
# register (ingress_loaded) 50.8 ps off the mean against a limit of 50. A group more than 15 ps late loses the
# delay buffers nearest its root, one at a time, while each buffer's own delay is less than the group's lateness
# plus 15 ps, so that the group never ends more than 15 ps early. A buffer is taken out only where it drives
# nothing else. Arrivals are read before any edit here, since the spine's chain moves every group alike.
proc clock_pin_time {name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk slow]]
}

proc group_sinks {root} {
  set sinks {}
  set nets [list [[$root findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
        # The tree builder's dummy loads (clkload*) drive nothing.
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

set spine_mean_before [mean_clock_arrival clk slow]
set ungated_plan {}
foreach inst [$block getInsts] {
  if {![regexp {^clk_ungated_root_\d+$} [$inst getName]]} continue
  set times {}
  foreach sink [group_sinks $inst] {
    lappend times [clock_pin_time $sink]
  }
  if {[llength $times] == 0} continue
  set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $spine_mean_before}]
  set removed {}
  set left $late
  set input [[$inst findITerm A] getNet]
  while {$left > 15.0} {
    set driver NULL
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match delaybuf_* [$driver getName]] || [llength [$input getITerms]] != 2} break
    set delay [expr {[clock_pin_time "[$driver getName]/Y"] - [clock_pin_time "[$driver getName]/A"]}]
    if {$delay > $left + 15.0} break
    lappend removed [list $driver $delay]
    set left [expr {$left - $delay}]
    set input [[$driver findITerm A] getNet]
  }
  dict set ungated_plan [$inst getName] [list $late $left $removed]
}

set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]

# The global route's levelling (grt_balance.tcl) runs this script too, so names already taken are skipped.
proc delay_ahead_of {driver master name count} {
  set block [ord::get_db_block]
  set index 0
  for {set stage 0} {$stage < $count} {incr stage} {
    while {[$block findInst ${name}_$index] ne "NULL" || [$block findNet ${name}_${index}_net] ne "NULL"} {
      incr index
    }
    set input [[$driver findITerm A] getNet]
    set net [odb::dbNet_create $block ${name}_${index}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    incr index
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
  }
}

set late [expr {[tcl::mathfunc::max {*}[dict values $columns]] - $target}]
set spine_count [expr {max(0, round($late / $delay_step))}]
# The buffers go ahead of the chain's last buffer rather than at the clock port, because a port's net that is
# split here cannot be routed again by the incremental global route (GRT-0703, run 19).
set spine_chain NULL
for {set stage 1} {[$block findInst spine_clock_delay_$stage] ne "NULL"} {incr stage} {
  set spine_chain [$block findInst spine_clock_delay_$stage]
}
if {$spine_count > 0 && $spine_chain eq "NULL"} {
  puts [format "ECO: the latest column is %.1f ps late, and the spine has no delay chain of two or more to lengthen" $late]
  set spine_count 0
}
if {$spine_count > 0} {
  delay_ahead_of $spine_chain $master spine_clock_delay_eco $spine_count
  set spine [mean_clock_arrival clk slow]
  set target [expr {$spine - $insertion}]
  puts [format "ECO: latest column %.1f ps late, %d delay buffers ahead of the spine, which now reaches its registers at %.1f ps" \
    $late $spine_count $spine]
}

# A delay buffer also unloads the wire ahead of it, so on run 19 one buffer moved a column by only 11 to 19 ps.
# Arrivals are not measured again here, because the new nets have no parasitics until the estimate is made.
dict for {name arrival} $columns {
  set count [expr {max(0, round(($target - $arrival) / $delay_step))}]
  puts [format "ECO: %s at %.1f ps, %.1f ps early, %d delay buffers" $name $arrival [expr {$target - $arrival}] $count]
  delay_ahead_of [$block findInst $name] $master ${name}_delay $count
}

# The planned buffers come out nearest the root first, and the root then takes the removed buffer's input.
dict for {name plan} $ungated_plan {
  lassign $plan late left removed
  set root [$block findInst $name]
  foreach entry $removed {
    set driver [lindex $entry 0]
    set input [[$driver findITerm A] getNet]
    set output [[$driver findITerm Y] getNet]
    [$root findITerm A] disconnect
    [$driver findITerm A] disconnect
    [$root findITerm A] connect $input
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
  }
  puts [format "ECO: %s's registers %+.1f ps from the spine's mean, %d delay buffers removed, %+.1f ps after" \
    $name $late [llength $removed] $left]
}

# SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt. The masters differ in their pins, so each flop is
# created again under its own name and joined to its old nets, with SE on the scan enable port.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set old [$inst getMaster]
    if {![regsub {^DFFHQN} [$old getName] SDFH twin]} continue
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
      utl::error FLW 901 "[$old getName] has no scan twin"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  utl::info FLW 902 "Scan swap: $swapped flops now SDFH, enabled by $enable_port."
}

# TRACING
# The driver of a net, seen through buffers and inverters: an instance or a port.
proc scan_source {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {}
}

# The flops that a net reaches through buffers and inverters, and whether it reaches anything else.
proc scan_loads {net} {
  set flops {}
  set other 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} {
      set other 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      } else {
        set other 1
      }
    }
  }
  return [list $flops $other]
}

proc scan_domain {inst} {
  set source [scan_source [[$inst findITerm CLK] getNet]]
  if {[lindex $source 0] ne "port"} {
    utl::error FLW 903 "[$inst getName]: its clock does not come from a port"
  }
  return [lindex $source 1]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ORDER
# Units are single flops or a synchronizer's stages in order, which always stay together so that no chain
# ends on a first stage or runs from it to any other flop.
proc scan_units {flops domain first_stages} {
  set units {}
  set taken {}
  foreach inst $flops {
    if {[dict exists $taken $inst]} continue
    set first [expr {[$inst getName] in $first_stages}]
    if {!$first} {
      set source [scan_source [[$inst findITerm D] getNet]]
      if {[lindex $source 0] eq "inst"} {
        set driver [lindex $source 1]
        set first [expr {[regexp {^SDFH} [[$driver getMaster] getName]] && [dict get $domain $driver] ne [dict get $domain $inst]}]
      }
    }
    if {!$first} continue
    set unit [list $inst]
    dict set taken $inst 1
    while 1 {
      lassign [scan_loads [[[lindex $unit end] findITerm QN] getNet]] next other
      if {$other || [llength $next] != 1 || [dict exists $taken $next]} break
      if {[dict get $domain $next] ne [dict get $domain $inst]} break
      lappend unit $next
      dict set taken $next 1
      if {[llength $unit] == 3} break
    }
    if {[llength $unit] < 2} {
      utl::error FLW 904 "[$inst getName] is a first stage with no second stage"
    }
    lappend units $unit
  }
  foreach inst $flops {
    if {![dict exists $taken $inst]} {
      lappend units [list $inst]
    }
  }
  return $units
}

# Units split into vertical stripes of nearly equal flop counts, one stripe for each chain. A chain climbs the
# west half of its stripe and comes down the east half, row band by row band, so that both ends face the
# inner-edge scan pins.
proc scan_order {units chains band} {
  set keyed {}
  foreach unit $units {
    lassign [scan_centre [lindex $unit 0]] x y
    lappend keyed [list $x $y $unit]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set total 0
  foreach item $keyed {
    incr total [llength [lindex $item 2]]
  }

  set stripes {}
  set stripe {}
  set count 0
  set done 0
  foreach item $keyed {
    lappend stripe $item
    incr count [llength [lindex $item 2]]
    if {[llength $stripes] < $chains - 1 && $done + $count >= $total * ([llength $stripes] + 1) / $chains} {
      lappend stripes $stripe
      incr done $count
      set stripe {}
      set count 0
    }
  }
  lappend stripes $stripe

  set orders {}
  foreach stripe $stripes {
    set half [expr {[llength $stripe] / 2}]
    set west [lrange $stripe 0 [expr {$half - 1}]]
    set east [lrange $stripe $half end]
    set order {}
    foreach side [list $west $east] direction {increasing decreasing} {
      set rows {}
      foreach item $side {
        dict lappend rows [expr {[lindex $item 1] / $band}] $item
      }
      set bands [lsort -integer -$direction [dict keys $rows]]
      set flip 0
      foreach key $bands {
        set line [lsort -integer -index 0 [dict get $rows $key]]
        if {$flip} {
          set line [lreverse $line]
        }
        set flip [expr {!$flip}]
        foreach item $line {
          lappend order {*}[lindex $item 2]
        }
      }
    }
    lappend orders $order
  }
  return $orders
}

# STITCH
proc scan_buffer {name input output location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_buffer_cell]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_port_location {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Chains are stitched for each clock domain, whose entry in domains gives its clock port and its number of
# chains, numbered on from the previous domain's and starting at first_chain. Each scan_in and scan_out port
# gets a buffer of its own. The record gives each chain's length and whether the shifted data comes out
# inverted (SDFH has only QN).
proc scan_stitch {domains record {first_stages {}} {first_chain 0}} {
  set block [ord::get_db_block]
  set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  set flops {}
  set domain {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH.*(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> suffix]} {
      lappend flops $inst
      dict set domain $inst [scan_domain $inst]
    }
  }

  # Port buffers take the flops' Vt.
  set ::scan_buffer_cell BUFx2$suffix

  set chain $first_chain
  set chains {}
  foreach {clock count} $domains {
    set members {}
    foreach inst $flops {
      if {[dict get $domain $inst] eq $clock} {
        lappend members $inst
      }
    }
    set units [scan_units $members $domain $first_stages]
    foreach order [scan_order $units $count $band] {
      set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]

      # The RTL ties scan_out low until scan is stitched.
      foreach iterm [$scan_out getITerms] {
        if {![$iterm isOutputSignal]} {
          utl::error FLW 906 "scan_out\[$chain\] already has a load"
        }
        odb::dbInst_destroy [$iterm getInst]
      }

      set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
      scan_buffer "scan_in_buffer_$chain" $scan_in $previous [scan_port_location "scan_in\[$chain\]"]
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_[$inst getName]_QN"]
          [$inst findITerm QN] connect $previous
        }
      }
      scan_buffer "scan_out_buffer_$chain" $previous $scan_out [scan_port_location "scan_out\[$chain\]"]

      set length [llength $order]
      lappend chains [dict create chain $chain clock $clock length $length inverting [expr {$length % 2}] \
        first [[lindex $order 0] getName] last [[lindex $order end] getName] order [lmap inst $order {$inst getName}]]
      incr chain
    }
  }

  # RECORD
  # Names are written as the netlist spells them, without the database's escapes.
  file mkdir [file dirname $record]
  set out [open $record w]
  puts $out "\{\n  \"flops\": [llength $flops],\n  \"chains\": \["
  set entries {}
  foreach entry $chains {
    lappend entries [format {    {"scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "clock": "%s", "length": %d, "inverting": %s, "first": "%s", "last": "%s"}} \
      [dict get $entry chain] [dict get $entry chain] [dict get $entry clock] [dict get $entry length] \
      [expr {[dict get $entry inverting] ? "true" : "false"}] \
      [string map {\\ ""} [dict get $entry first]] [string map {\\ ""} [dict get $entry last]]]
  }
  puts $out "[join $entries ",\n"]\n  \]\n\}"
  close $out

  set out [open "[file rootname $record].order" w]
  foreach entry $chains {
    puts $out "chain [dict get $entry chain]"
    foreach name [dict get $entry order] {
      puts $out [string map {\\ ""} $name]
    }
  }
  close $out

  foreach entry $chains {
    utl::info FLW 905 "Scan chain [dict get $entry chain] on [dict get $entry clock]: [dict get $entry length] flops, inverting [dict get $entry inverting]."
  }
}

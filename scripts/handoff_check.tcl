set dir $::env(CHECK_DIR)
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set session [string trim "$level $corner $mode"]

proc fail {text} {
  puts "FAIL  $::session: $text"
  exit 1
}

proc pass {text} {
  puts "PASS  $::session: $text"
}

# The path of a hand-off file, which must exist and hold something
proc view {name} {
  set path [file join $::dir $name]
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$name is missing or empty"
  }
  return $path
}

# Bit names of a Liberty cell's ports, without the bus names themselves
proc liberty_bits {cell} {
  set names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict set buses $bus 1
    }
  }
  set bits {}
  foreach name $names {
    if {![dict exists $buses $name]} {
      lappend bits $name
    }
  }
  return [lsort $bits]
}

# Names in one list and not in the other, both ways, or nothing when they agree
proc differ {first second} {
  set in_first {}
  foreach name $first {
    dict set in_first $name 1
  }
  set in_second {}
  foreach name $second {
    dict set in_second $name 1
  }
  set only_first [dict keys [dict remove $in_first {*}$second]]
  set only_second [dict keys [dict remove $in_second {*}$first]]
  if {[llength $only_first] || [llength $only_second]} {
    return "[llength $only_first] only in the first (first [lrange $only_first 0 2]),\
      [llength $only_second] only in the second (first [lrange $only_second 0 2])"
  }
  return ""
}

suppress_message STA 1212
set macros [expr {$level eq "mlu" ? {mlu_tile mlu} : {mlu_tile}}]

# LEF
foreach file $::env(CHECK_LEFS) {
  read_lef $file
}
foreach macro $macros {
  set file [view $macro.lef]
  if {[catch {read_lef $file} message]} {
    fail "$macro.lef: $message"
  }
  set master [[ord::get_db] findMaster $macro]
  if {$master eq "NULL" || ![$master isBlock]} {
    fail "$macro.lef holds no block named $macro"
  }
  set pins($macro) {}
  set supply_pins($macro) {}
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend pins($macro) [$term getName]
      continue
    }
    set shapes 0
    foreach pin [$term getMPins] {
      incr shapes [llength [$pin getGeometry]]
    }
    if {!$shapes} {
      fail "$macro.lef: supply pin [$term getName] has no shape"
    }
    lappend supply_pins($macro) [$term getName]
    lappend supplies "[$term getName] $shapes shapes"
  }
  set pins($macro) [lsort $pins($macro)]
  set layers {}
  foreach box [$master getObstructions] {
    dict incr layers [[$box getTechLayer] getName]
  }
  if {![llength $supplies] || ![dict size $layers]} {
    fail "$macro.lef: supply pins ([join $supplies {, }]) or obstructions ([dict keys $layers]) missing"
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  pass [format "%s: %.3f x %.3f um, %d signal pins, %s, obstructions on %s" $macro.lef \
    [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] \
    [llength $pins($macro)] [join $supplies {, }] [join [dict keys $layers] { }]]
}

# BUMPS
# Each bump's pad must cover as many M9 straps of its own net as the bump plan says, and none of the other net.
if {$level eq "mlu"} {
  set name mlu_bumps.csv
  set master [[ord::get_db] findMaster mlu]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set straps {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        dict lappend straps [$term getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set channel [open [view $name]]
  set header [split [gets $channel] ,]
  set bumps 0
  while {[gets $channel line] >= 0} {
    foreach key $header value [split $line ,] {
      set bump($key) $value
    }
    set half [expr {$bump(pad_um) / 2.0 * $units}]
    set x [expr {$bump(x_um) * $units}]
    set y [expr {$bump(y_um) * $units}]
    dict for {net boxes} $straps {
      set covered 0
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x1 < $x + $half && $x2 > $x - $half && $y1 < $y + $half && $y2 > $y - $half} {
          incr covered
        }
      }
      if {$net eq $bump(net) ? $covered == 0 : $covered != 0} {
        close $channel
        fail "$name: bump $bump(bump) ($bump(net)) covers $covered $net pins of mlu.lef"
      }
    }
    incr bumps
  }
  close $channel
  if {!$bumps} {
    fail "$name lists no bump"
  }
  pass "$name: $bumps bumps, each over M9 supply pins of its own net and none of the other in mlu.lef"
}

# LIBERTY
foreach file $::env(CHECK_LIBS) {
  read_liberty $file
}
foreach macro $macros {
  set name ${macro}_$corner.lib
  if {[catch {read_liberty [view $name]} message]} {
    fail "$name: $message"
  }
  set cell [get_lib_cells -quiet */$macro]
  if {[llength $cell] != 1} {
    fail "$name holds no cell $macro"
  }
  # The model writer keeps the supply pins as inputs without arcs.
  set arcs [llength [$cell timing_arc_sets]]
  set mismatch [differ [liberty_bits $cell] [concat $pins($macro) $supply_pins($macro)]]
  if {!$arcs || $mismatch ne ""} {
    fail "$name: $arcs arc sets; pins against $macro.lef: $mismatch"
  }
  pass "$name: library [get_name [$cell liberty_library]], pins as in $macro.lef, $arcs arc sets"
}

# NETLIST
set name $level.v
if {[catch {
  read_verilog [view $name]
  link_design $level
} message]} {
  fail "$name: $message"
}
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $inst]
  }
}
set ports {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend ports [$term getName]
  }
}
set ports [lsort $ports]
set mismatch [differ $ports $pins($level)]
if {[llength $unlinked] || $mismatch ne ""} {
  fail "$name: [llength $unlinked] instances without a Liberty cell (first [lrange $unlinked 0 2]); ports against $level.lef: $mismatch"
}
set tiles [llength [get_cells -quiet -filter "ref_name == mlu_tile" *]]
pass "$name: [llength [sta::network_leaf_instances]] instances ($tiles of mlu_tile), [llength $ports] ports as in $level.lef"

# PARASITICS
set name ${level}_$corner.spef
if {[catch {read_spef [view $name]} message]} {
  fail "$name: $message"
}

# Drivers without a load have no net in the file, so they are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set list ""
set missing {}
set partial {}
set floating 0
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found \d+ unannotated} $line]} {
    set list missing
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set list partial
  } elseif {$line eq ""} {
    continue
  } elseif {$list eq "partial"} {
    lappend partial $line
  } elseif {$list eq "missing"} {
    set pin [sta::find_pin $line]
    set loads 0
    if {$pin ne "NULL"} {
      foreach vertex [$pin vertices] {
        if {$vertex ne "NULL"} {
          set edges [$vertex out_edge_iterator]
          while {[$edges has_next]} {
            $edges next
            incr loads
          }
          $edges finish
        }
      }
    }
    if {$loads} {
      lappend missing $line
    } else {
      incr floating
    }
  }
}
if {$list ne "partial"} {
  fail "$name: report_parasitic_annotation gave no counts"
}
if {[llength $missing] || [llength $partial]} {
  fail "$name: [llength $missing] drivers unannotated and [llength $partial] partially, first [lrange [concat $missing $partial] 0 2]"
}
pass "$name: every driver with a load annotated ($floating without a load)"

if {$mode eq ""} {
  exit
}

# CONSTRAINTS
set name mlu_${mode}_$corner.sdc
if {[catch {read_sdc [view $name]} message]} {
  fail "$name: $message"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {clk reg_clk}} {
  fail "$name: clocks $clocks, not clk and reg_clk"
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
pass [format "%s: clocks %s, worst setup %.1f ps, worst hold %.1f ps" $name [join $clocks {, }] $setup $hold]

# SLOW CORNER
foreach file $::env(TILE_LIBS) {
  read_liberty $file
}
read_db $::env(TILE_DB)
read_sdc $::env(TILE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# PATH GROUPS
# Endpoints are grouped by the registers or ports at both ends, with bit and entry numbers folded, so that one
# line stands for a whole bus of similar paths.
proc path_group_name {pin} {
  set name [get_full_name $pin]
  regsub -all {\\} $name {} name
  regsub -all {\$_[A-Z0-9_]+_(/[A-Z]+)?$} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  regsub -all {/[A-Z]+$} $name {} name
  return $name
}

proc path_cells {pins} {
  set cells {}
  foreach pin [lreverse $pins] {
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    set cell [get_name [$inst liberty_cell]]
    if {![llength $cells] || [lindex $cells end 0] ne [get_full_name $inst]} {
      lappend cells [list [get_full_name $inst] $cell]
    }
  }
  return $cells
}

set report [open $::env(TILE_REPORT) w]
puts $report "design [current_design], [file tail $::env(TILE_DB)], [file tail $::env(TILE_SDC)], slow corner, placement parasitics"
puts $report "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"

set groups {}
set failing 0
foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set path [$end path]
  set slack [sta::time_sta_ui [$end slack]]
  if {$slack < 0} {
    incr failing
  }
  # A register's path begins on the clock network, which is left out so that its output starts the path.
  set pins [$path pins]
  while {[llength $pins] > 1 && [sta::is_clock [lindex $pins end]]} {
    set pins [lrange $pins 0 end-1]
  }
  set key "[path_group_name [lindex $pins end]] -> [path_group_name [lindex $pins 0]]"
  if {![dict exists $groups $key]} {
    # Depth counts the logic between the ends, without buffers and inverters.
    set cells [lmap cell [path_cells $pins] {lindex $cell 1}]
    set between $cells
    if {![[lindex $pins end] is_top_level_port]} {
      set between [lrange $between 1 end]
    }
    if {![[lindex $pins 0] is_top_level_port]} {
      set between [lrange $between 0 end-1]
    }
    set depth [llength [lsearch -all -inline -not -regexp $between {^(BUF|INV|HB)}]]
    dict set groups $key [dict create slack $slack count 0 depth $depth stages [llength $between] \
      start [get_full_name [lindex $pins end]] end [get_full_name [lindex $pins 0]] \
      cells $cells]
  }
  dict with groups $key {
    incr count
  }
}
puts $report "failing_endpoints $failing"
puts $report ""

set rank 0
foreach key [dict keys $groups] {
  if {[incr rank] > 30} break
  dict with groups $key {
    puts $report [format "%2d  %8.1f ps  %5d endpoints  logic depth %2d of %2d cells  %s" $rank $slack $count $depth $stages $key]
    puts $report "    worst: $start -> $end"
    puts $report "    cells: [join $cells { }]"
  }
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(TILE_REPORT)

# TILE BRANCH
# The eight tile pins get a balanced tree of their own: a buffer between each column's north and south pins,
# then one between each pair of columns and one at the middle, fed from a root at the clock port. Wires longer
# than TILE_CLOCK_SPAN get repeaters, since an unbroken 270 um wire took 174 ps. The tree builder's own H-tree
# over these pins spread their arrivals by 127 ps.
proc repeat {pin from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $::env(TILE_CLOCK_SPAN))}]
  for {set stage $count} {$stage > 0} {incr stage -1} {
    set share [expr {double($stage) / ($count + 1)}]
    set where [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    set pin "[[add_buffer [list $pin] $::env(TOP_TILE_CLOCK_CELL) ${name}_$stage $where] getName]/A"
  }
  return $pin
}

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
if {![info exists branch_net]} {
  set branch_net $clock_net
}
set spine_root_pins {}
foreach iterm [$branch_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lappend spine_root_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set columns {}
foreach name $::tile_clock_pins {
  lassign [split $name /] inst pin
  set box [[[$block findInst $inst] findITerm $pin] getBBox]
  dict lappend columns [$box xCenter] [list $name [expr {[$box yCenter] / double($units)}]]
}
set nodes {}
foreach x [lsort -integer [dict keys $columns]] {
  set pins [lmap entry [dict get $columns $x] {lindex $entry 0}]
  set ys [lmap entry [dict get $columns $x] {lindex $entry 1}]
  lappend nodes [list $pins [expr {$x / double($units)}] [mean $ys]]
}
set level 0
while 1 {
  set parents {}
  set index 0
  foreach node $nodes {
    lassign $node pins x y
    set inst [add_buffer $pins $::env(TOP_TILE_CLOCK_CELL) tile_clock_${level}_$index [list $x $y]]
    lappend parents [list "[$inst getName]/A" $x $y]
    incr index
  }
  if {[llength $parents] == 1} break
  set nodes {}
  set index 0
  foreach {first second} $parents {
    if {$second eq ""} {
      lappend nodes [list [list [lindex $first 0]] {*}[lrange $first 1 2]]
      continue
    }
    set middle [list [expr {([lindex $first 1] + [lindex $second 1]) / 2}] [expr {([lindex $first 2] + [lindex $second 2]) / 2}]]
    set pins {}
    foreach child [list $first $second] side {0 1} {
      lappend pins [repeat [lindex $child 0] $middle [lrange $child 1 2] tile_clock_repeat_${level}_${index}_$side]
    }
    lappend nodes [list $pins {*}$middle]
    incr index
  }
  incr level
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_location [list [expr {[$port_box xMax] / double($units) + 2.0}] [expr {[$port_box yMin] / double($units)}]]
if {[info exists branch_location]} {
  set port_location $branch_location
}
lassign [lindex $parents 0] top x y
if {!$::env(TOP_TILE_CLOCK_ROOT)} {
  # The tap's net drives the branch's top buffer itself, which saves a stage; the branch still adds one input
  # load to the tree builder's net.
  set root_pin [repeat $top $port_location [list $x $y] tile_clock_repeat_root]
  set split [string last / $root_pin]
  set root [$block findInst [string range $root_pin 0 [expr {$split - 1}]]]
} else {
  set root [add_buffer [list [repeat $top $port_location [list $x $y] tile_clock_repeat_root]] $::env(TOP_TILE_CLOCK_CELL) \
    tile_clock_root $port_location]
}
[$root findITerm A] connect $branch_net

# BALANCE
# The tile pins must lead the spine's registers by the tile's insertion delay, so that both levels share one mean
# arrival. Whichever side is early gets buffers in series at its root, one at a time, until the next would not
# bring the two closer.
set spine [spine_arrival]
set tiles [mean [tile_pin_arrivals]]
set error [expr {$tiles + $tile_insertion - $spine}]
utl::info FLW 912 [format "Before balancing: spine %.1f ps, tile pins %.1f ps, tile insertion %.1f ps, tiles late by %.1f ps." \
  $spine $tiles $tile_insertion $error]
if {$error < 0} {
  set delayed [list "[$root getName]/A"]
  set side tile
} else {
  set delayed $spine_root_pins
  set side spine
}
for {set stage 0} {$stage < 40} {incr stage} {
  set added [add_buffer $delayed $::env(CLOCK_DELAY_CELL) ${side}_clock_delay_$stage $port_location]
  set spine [spine_arrival]
  set tiles [mean [tile_pin_arrivals]]
  set next [expr {$tiles + $tile_insertion - $spine}]
  if {abs($next) >= abs($error)} {
    remove_buffer $added
    break
  }
  set error $next
}

# FINE STEP
# One delay buffer is about 24 ps at the slow corner, which could leave the levels 12 ps apart. The last buffer is
# tried in other sizes, then one more buffer in each size, and whichever lands closest is kept.
proc balance_error {insertion} {
  return [expr {[mean [tile_pin_arrivals]] + $insertion - [spine_arrival]}]
}
set sizes {}
foreach size {2 3 4 5 6f 8 10 12} {
  set master [[ord::get_db] findMaster [regsub {x\d+f?_} $::env(CLOCK_DELAY_CELL) "x${size}_"]]
  if {$master ne "NULL"} {
    lappend sizes $master
  }
}
if {$stage > 0} {
  set last [$block findInst ${side}_clock_delay_[expr {$stage - 1}]]
  set kept [$last getMaster]
  foreach master $sizes {
    $last swapMaster $master
    set next [balance_error $tile_insertion]
    if {abs($next) < abs($error)} {
      set error $next
      set kept $master
    }
  }
  $last swapMaster $kept
}
set extra ""
foreach master $sizes {
  set added [add_buffer $delayed [$master getName] ${side}_clock_delay_$stage $port_location]
  set next [balance_error $tile_insertion]
  remove_buffer $added
  if {abs($next) < abs($error)} {
    set error $next
    set extra $master
  }
}
if {$extra ne ""} {
  add_buffer $delayed [$extra getName] ${side}_clock_delay_$stage $port_location
  incr stage
}

set spine [spine_arrival]
set arrivals [tile_pin_arrivals]
set tiles [mean $arrivals]
utl::info FLW 913 [format "After balancing with %d buffers: spine %.1f ps, tile pins %.1f to %.1f ps (mean %.1f), tile registers %.1f ps." \
  $stage $spine [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $tiles [expr {$tiles + $tile_insertion}]]

# The buffers level the slow corner only. The tile branch and the spine's tree hold different shares of wire, so
# the two part at the fast corner, and the remainder is reported here.
set spine_fast [spine_arrival fast]
set tiles_fast [mean [tile_pin_arrivals fast]]
utl::info FLW 917 [format "At the fast corner: spine %.1f ps, tile registers %.1f ps, tiles late by %.1f ps." \
  $spine_fast [expr {$tiles_fast + $tile_insertion_fast}] [expr {$tiles_fast + $tile_insertion_fast - $spine_fast}]]

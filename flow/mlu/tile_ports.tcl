# Ports placed straight over a tile pin meet it by a stub about 1 um long, with the tile's own buffer behind the pin.
# Their nets are kept out of port buffering and repair, which would move the stub into the spine.
set block [ord::get_db_block]
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  set pins [$net getITerms]
  if {[llength $pins] != 1 || ![[[[lindex $pins 0] getInst] getMaster] isBlock]} {
    continue
  }
  set inside [[lindex $pins 0] getBBox]
  set outside [$port getBBox]
  set gap [expr {max([$inside yMin] - [$outside yMax], [$outside yMin] - [$inside yMax],
                     [$inside xMin] - [$outside xMax], [$outside xMin] - [$inside xMax])}]
  if {$gap <= 2 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
    $net setDoNotTouch true
    incr kept
  }
}
puts "tile_ports: $kept port nets meet a tile pin directly"

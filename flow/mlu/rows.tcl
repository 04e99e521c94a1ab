set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# KEEP-OUT
# Rows that reach into the keep-out are cut back to its west edge, so no tap, endcap or cell lands in it.
lassign $::env(TOP_KEEP_OUT) left bottom right top
set left [expr {round($left * $units)}]
set bottom [expr {round($bottom * $units)}]
set top [expr {round($top * $units)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left} {
    continue
  }
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set sites [expr {($left - $x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
  }
}

# DIE EDGES
# A row on the die's south or north edge has its outer rail half outside the die, where the grid places no
# via, so the cells on it would have no ground. Only the margins beside the tile rows reach the edge.
set die [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}

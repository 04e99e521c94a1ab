# CLOCK WIRES
# The platform estimates clock wires at M2 to M4 resistance, while the trunk along the spine is routed on M5 and above.
set_wire_rc -clock -layer M5

# TILE CLOCK PINS
# The tree builder puts hardened blocks and clock gates together on one macro tree and pulls the whole of it early
# by the tiles' insertion delay, which clocked the spine's gates 250 ps ahead of their enables. The tile pins are
# therefore taken off the clock here, so that the stock tree serves the spine alone, and post_cts.tcl gives them
# a branch of their own.
set block [ord::get_db_block]
set ::tile_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} continue
  $pin disconnect
  lappend ::tile_clock_pins "[$inst getName]/clk"
}
utl::info FLW 910 "[llength $::tile_clock_pins] tile clock pins held back from the spine's tree."

# CLOCK WIRES
# Run 8 routed the spine's clock trunks on M4, where the extraction gives about 0.13 fF/um against the platform's
# 0.19. M5's values are the nearest of the platform's layers.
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

# UNGATED REGISTERS
# The tree builder puts clock gates on a tree of their own and the ungated registers on a second one, then levels
# the two with a chain of delay buffers. One side was then wire and the other cells, so the extraction clocked the
# gated east registers 30 ps before the queue's read pointer where the flow saw them 90 ps after it. A buffer
# placed among the ungated registers makes them one more gated branch, so every register hangs off the same tree.
set clock_net [[$block findBTerm clk] getNet]
set ungated {}
set xs {}
set ys {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  lappend ungated $iterm
  lassign [$iterm getAvgXY] found x y
  lappend xs $x
  lappend ys $y
}
set ungated_root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] clk_ungated_root]
set ungated_net [odb::dbNet_create $block clk_ungated]
$ungated_net setSigType CLOCK
foreach iterm $ungated {
  $iterm disconnect
  $iterm connect $ungated_net
}
[$ungated_root findITerm A] connect $clock_net
[$ungated_root findITerm Y] connect $ungated_net
$ungated_root setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
$ungated_root setPlacementStatus PLACED
utl::info FLW 914 "[llength $ungated] ungated registers behind [$ungated_root getName]."

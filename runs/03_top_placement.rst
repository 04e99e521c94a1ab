Top placement
=============

``mlu`` with the spine RTL of commit e6fa020 and the tile's LEF and Liberty views of run 2, on 4 threads, through global and detailed placement (15 minutes, 8 of them in global placement).
This run fixed the block outline and showed that the placed spine meets 1.0 GHz with ideal clocks.

Floorplan
---------

The floorplan script derives the die from the tile's LEF.
With the tile 55.6 um tall rather than the planned 64 um, we kept the 3:1 aspect and let the spine band grow.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 535.680 x 178.740 um, aspect 3.00
   * - Tile columns
     - x = 10.368, 141.696, 273.024, 404.352 um, on a 0.432 um grid so that every tile pin lands on a top track
   * - Rows
     - south (tiles 4 to 7, MX) at y = 1.000, north (tiles 0 to 3, R0) at y = 122.120
   * - Channels
     - 10.152 um, no rows and a hard placement blockage in each
   * - Spine band
     - 65.5 um high
   * - Keep-out
     - x 511.68 to 535.68, y 77.37 to 101.37, hard placement blockage and routing obstructions on M1 to M7
   * - Bumps
     - 44 VDD and 30 VSS on two staggered 50 um grids, none over the keep-out

Without cutting the rows back to the keep-out's west edge, tapcell had put 135 cells inside it; the floorplan now removes those rows.

Placement
---------

Synthesis of the spine gave 11,695 cells with 4,661 flops (4,522 on ``clk``, 139 on ``reg_clk``).
At placement, at SS in functional mode with ideal clocks and the tile's Liberty, the top had WNS +25.8 ps and TNS 0.
Global placement stalled near an overflow of 0.6 for several minutes before converging.
The 6,064 port nets that go straight into a tile pin are marked do-not-touch, so port buffering cannot drag them into the spine.

Not done in this run: the spine's scan chains were left unstitched, because the stitch script numbered chains from 0 only, and no clock tree, routing or sign-off was run.

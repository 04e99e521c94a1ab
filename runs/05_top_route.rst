Top clock tree and route
========================

``mlu`` from commit afdfde7 with the tile views of run 2, on 6 threads, through the clock tree, global and detailed routing.
It decided how the top clocks the tiles, and showed that the tiles' input ports are where the top's hold is lost.

Clock tree
----------

The stock tree builder put the eight tile clock pins on one macro tree with the spine's 14 clock gates, which clocked the gates early and left -792 ps at their enables.
The flow now takes the tile pins off the clock net before the tree is built, gives them a balanced tree of their own from the clock port, and delays the spine's root by the tile's insertion delay read from its slow Liberty view (231.9 ps), so that tile and spine registers share one mean arrival.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS
     - SS hold WNS
     - FF hold WNS / TNS
   * - Placement, chains stitched, ideal clocks
     - -106.2 / -1,038 ps
     - not run
     - -23.8 / -76,651 ps
   * - Clock tree and repair
     - -14.8 / -28.9 ps
     - -0.8 ps
     - -24.2 / -7,152 ps
   * - Global route, the flow's repair
     - +1.6 ps
     - not run
     - -34.4 / -12,597 ps

Spine registers arrive at 577 ps at SS, spread over 83 ps, and tile registers at 567 ps.
Repair after the tree added 4,825 hold buffers and after global routing 561 more; it needed ``-max_buffer_percent 40``, since the default stopped with RSZ-0060.
Global routing had no overflow, and detailed routing ended with 0 violations, 375,427 um of wire and 207,721 vias.

What is left
------------

The 548 endpoints that still miss hold at FF are all ``tileT_*`` inputs (469 ``desc_data``, 64 ``bank_busy``, 14 ``desc_index``, 1 ``desc_valid``) that run from a port straight into a tile pin with no cell of the top's in between.
Their clock paths part at the port and run about 0.57 ns on each side, so the 5% derates cost 50 to 60 ps against budgets that the tile meets by 1 to 2 ps, and setup on the same ports is -2.3 ps, so moving the tiles' clock cannot fix both.
The next run taps each tile's clock from the spine's tree near the tile, to share most of the clock path, and keeps run 4's larger hold margin inside the tile.

The finish step then stopped on the grid:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance FILLER_0_9894/VSS at location (534.870um, 0.000um).
   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_5_Right_1376/VSS at location (535.626um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

Rows are left at the die's south edge, beside the tiles, where no VSS strap reaches them; the floorplan must cut those rows or the grid must reach them.

Not run: GDS and the top's sign-off. A timing check of our own on the route guides read worse than the flow's repair (SS setup -27.7 ps, hold -85.5 ps on scan inputs); the extracted sign-off run is to settle it.

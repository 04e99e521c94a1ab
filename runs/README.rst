Runs
====

One row for each run that reached a stage worth recording.
Slacks are at SS (0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, from the flow's own timing unless the row says sign-off.
Hold is at the worst of SS and FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - ``mlu_tile``
     - 3531ea9
     - GDS
     - +1.8
     - 0
     - +5.1
     - 0
     - 0
     - 3,634
     - `Tile first pass <01_tile_first_pass.rst>`_
   * - 2
     - ``mlu_tile``
     - 7fb1367
     - sign-off
     - +15.8
     - 0
     - +1.5
     - 0
     - 0
     - 3,595
     - `Tile sign-off, first full run <02_tile_signoff.rst>`_
   * - 3
     - ``mlu``
     - e6fa020
     - placement
     - +25.8
     - 0
     - not run
     - not run
     - not run
     - not run
     - `Top placement <03_top_placement.rst>`_
   * - 4
     - ``mlu_tile``
     - 63f72a4
     - sign-off
     - +14.9
     - 0
     - +4.4
     - 0
     - 0
     - 3,651
     - `Tile with repair margins <04_tile_margins.rst>`_
   * - 5
     - ``mlu``
     - afdfde7
     - detailed route
     - +1.6
     - 0
     - -34.4
     - 0
     - 0
     - not run
     - `Top clock tree and route <05_top_route.rst>`_

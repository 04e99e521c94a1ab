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
   * - 6
     - ``mlu_tile``
     - 5f00658
     - sign-off
     - +23.9
     - 0
     - +4.4
     - 0
     - 0
     - 3,672
     - `Tile with outer-edge margins <06_tile_outer_margins.rst>`_
   * - 7
     - ``mlu``
     - 5f00658
     - sign-off
     - -98.8
     - -3,264
     - -30.2
     - 0
     - 0
     - 3,052
     - `Top to GDS, first full sign-off <07_top_first_signoff.rst>`_
   * - 8
     - ``mlu``
     - 5f00658
     - sign-off
     - -78.1
     - -1,536
     - -17.3
     - 0
     - 0
     - 3,064
     - `Top on the tile of run 6 <08_top_tile_margins.rst>`_
   * - 9
     - ``mlu_tile``
     - ae0c3a9, before the padding
     - ECO, sign-off
     - +14.1
     - 0
     - +4.1
     - not run
     - 0
     - not recorded
     - `Tile ECO for scan enable slew <09_tile_eco.rst>`_
   * - 10
     - ``mlu``
     - 3142754
     - ECO, detailed route
     - +5.3 (ECO's own extraction)
     - 0
     - +5.0 (ECO's own extraction)
     - 0
     - 303
     - not recorded
     - `Top ECO on run 8 <10_top_eco.rst>`_
   * - 11
     - ``mlu_tile``
     - feb936a
     - sign-off
     - +9.2
     - 0
     - +2.5
     - 0
     - 0
     - 3,833
     - `Tile at landing depth 7 <11_tile_depth7.rst>`_
   * - 12
     - ``mlu``
     - ae4d0f8
     - sign-off
     - -41.0
     - -519
     - -16.8
     - 0
     - 0
     - 3,306
     - `Top at landing depth 7 <12_top_depth7.rst>`_
   * - 13
     - ``mlu``
     - f5f90de, on run 8's placement
     - detailed route (own extraction)
     - -73.1
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
     - `Top clock tree through the spine's gates <13_top_clock_tree.rst>`_
   * - 14
     - both
     - 1183e24, on runs 6 and 8
     - analysis
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - `Flow wire estimates against the sign-off extraction <14_wire_correlation.rst>`_
   * - 15
     - ``mlu_tile``
     - 0610091, before the commit
     - detailed route
     - +1.2 (after CTS)
     - not recorded
     - +7.8 (after CTS)
     - 0
     - 0
     - not recorded
     - `Scan enable distribution <15_scan_enable_tree.rst>`_
   * - 16
     - ``mlu_tile``
     - 3f7d265 (ECO on run 11)
     - ECO, sign-off
     - +21.5
     - 0
     - +2.4
     - not run
     - 0
     - 3,835
     - `Routed ECO without moving placed cells <16_tile_eco.rst>`_
   * - 17
     - ``mlu``
     - 7a6705d (ECO on run 8)
     - ECO, detailed route (own extraction)
     - -36.4
     - not recorded
     - -1.2
     - not recorded
     - 0
     - not recorded
     - `Top ECO on run 8 with the new stage <17_top_eco_trial.rst>`_
   * - 18
     - ``mlu_tile``
     - 7c073d0, ECO 9e81eee
     - sign-off (PASS)
     - +8.8
     - 0
     - +5.0
     - 0
     - 0
     - 3,850
     - `Clean build with the queue head copy <18_clean_build.rst>`_
   * - 18
     - ``mlu``
     - 9e81eee, ECO f633bec
     - sign-off (FAIL)
     - -19.6
     - -155.8
     - -2.0
     - 0
     - 0
     - 3,817
     - `Clean build with the queue head copy <18_clean_build.rst>`_
   * - 19
     - ``mlu_tile``
     - e340183
     - sign-off (PASS)
     - +9.0
     - 0
     - +5.4
     - 0
     - 0
     - 3,850
     - `Tile input margin, ungated clock groups and the top ECO <19_margins_and_clock_columns.rst>`_
   * - 19
     - ``mlu``
     - 05262dc, ECO be21aa4
     - sign-off (FAIL)
     - -4.6
     - -6.7
     - +11.3
     - 0
     - 0
     - 3,884
     - `Tile input margin, ungated clock groups and the top ECO <19_margins_and_clock_columns.rst>`_
   * - 20
     - ``mlu_tile``
     - 40ceb7b
     - sign-off (PASS)
     - +4.7
     - 0
     - +5.4
     - 0
     - 0
     - 3,850
     - `Setup repair in the top ECO, tile pin transition and ungated groups <20_top_setup_repair.rst>`_
   * - 20
     - ``mlu``
     - 40ceb7b
     - sign-off (OPEN)
     - +9.3
     - 0
     - +6.7
     - 0
     - 0
     - 4,008
     - `Setup repair in the top ECO, tile pin transition and ungated groups <20_top_setup_repair.rst>`_
   * - 21
     - ``mlu_tile``
     - 569ad1e
     - sign-off (PASS)
     - +4.7
     - 0
     - +5.4
     - 0
     - 0
     - 3,850
     - `One unbroken make signoff <21_clean_signoff.rst>`_
   * - 21
     - ``mlu``
     - 569ad1e
     - sign-off (OPEN)
     - +9.3
     - 0
     - +6.7
     - 0
     - 0
     - 4,008
     - `One unbroken make signoff <21_clean_signoff.rst>`_
   * - 22
     - ``mlu``
     - 4490904
     - sign-off (FAIL), with the tile's folded models
     - -8.0
     - -50.5
     - +3.3
     - 0
     - 0
     - 4,008
     - `Folded timing models <22_folded_models.rst>`_
   * - 23
     - ``mlu``
     - 5c3aa3c
     - tree step, stopped
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `Clock columns, first attempt <23_clock_columns.rst>`_
   * - 24
     - ``mlu``
     - 821d8b1
     - tree step (tap form)
     - +0.9
     - not run
     - +1.2
     - not run
     - not run
     - not run
     - `Clock tap, hold buffers and the clock estimate <24_clock_tap.rst>`_
   * - 25
     - ``mlu``
     - fb81d29
     - sign-off (FAIL), case d
     - -10.7
     - -86.8
     - +1.4
     - 0
     - 0
     - 3,450
     - `Faster tile branch, delay cells and the global-route level <25_tap_branch_delay_cells.rst>`_
   * - 26
     - ``mlu_tile``
     - 9b8d8b0
     - sign-off (PASS), rebuild of run 21
     - +4.7
     - 0
     - +5.4
     - 0
     - 0
     - 3,850
     - `Top floorplan check on the released layout <26_top_floorplan_check.rst>`_
   * - 26
     - ``mlu``
     - 9b8d8b0
     - sign-off (OPEN), rebuild of run 21, floorplan check
     - -8.0
     - -50.5
     - +3.3
     - 0
     - 0
     - 4,008
     - `Top floorplan check on the released layout <26_top_floorplan_check.rst>`_

``top_layout.png`` and ``tile_layout.png`` (both run 21) are the flow's own routing pictures, reduced by ``make pictures``.
``top_floorplan.png`` is the floorplan of run 3, drawn by ``make top-image``.

From run 21 on, each record gives the exact command it ran, with its thread counts.
The records of runs 1 to 20 name the targets they ran where they say so, but not every variable on the command line, and those commands are not recorded anywhere else.

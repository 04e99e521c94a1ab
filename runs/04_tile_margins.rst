Tile with repair margins
========================

``mlu_tile`` from commit 63f72a4, the same RTL as run 2, with repair aimed 15% under the slew and capacitance limits and hold repaired with more margin, to clear run 2's slew misses and give the top's flat timing room on hold.
It was run into its own folder (``TILE_OUT=build/mlu_tile_r3``) so that the top could keep using run 2's views, then through the whole sign-off with ``-D tile_out=build/mlu_tile_r3``.

First attempt, 12 ps of hold margin
-----------------------------------

Hold repair after the tree stopped on one scan input that it could not improve, and spent the rest of its buffer budget without changing the total:

.. code-block:: text

        4740 |       0 |    3992 |            0 |    +8.6% |  -9.116 | -73.126 | u_landing_buffer/land_free$_SDFF_PN0_/SI
       final |       0 |    3999 |            0 |    +8.6% |  -9.116 | -73.126 | u_landing_buffer/land_free$_SDFF_PN0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

With 8 ps the same stage inserted 3,761 hold buffers and ended at +7.9 ps by the flow's own estimate, and the run went on to GDS.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 52 s
           fail slew/func/SS: 52 pins over; worst u_bank_crossbar/g_bank[3].output_entry[81]$_SDFF_PN0_/SE 0.401 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 54 s
   SIGNOFF FAIL mlu_tile (not signed off): 25 passed; failed: electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 4
   * - Setup slack, SS
     - +15.8 ps
     - +14.9 ps
   * - Hold slack, worst corner
     - +1.5 ps
     - +4.4 ps
   * - Hold buffers
     - 2,928
     - 3,761
   * - Slew misses on SE pins
     - 16, worst 329 ps
     - 52, worst 401 ps
   * - Placed cells
     - 22,253
     - 23,020
   * - Utilization
     - 55.2%
     - 56.1%
   * - Static IR drop, TT
     - 0.44%
     - 0.42%

The hold margin did what it was meant to do.
The slew margin did not: every miss is again on a scan enable net, and now on the bank output registers rather than a descriptor entry.
The flow repairs the scan enable's tree at placement and never after routing, and the hold buffers and legalization after the tree change its loads, so a margin set at placement does not hold.
The next step is a scripted ECO on the routed database that repairs slew with the extracted parasitics, rather than another margin.
Until then the tile stands at run 2 for the top, and the slew misses stand in ``signoff/pending``.

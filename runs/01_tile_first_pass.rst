Tile first pass
===============

The first run of ``mlu_tile`` from the RTL of commit 3531ea9 with the flow of commit fa85930, through to GDS on 8 threads.
It decided the landing depth, the tile outline and the minimum input delay of the spine interface.

Synthesis and landing depth
---------------------------

Synthesis at SS with LVT, RVT and SLVT gave 19,522 cells, 5,401 flops and 56 clock gates (``reports/synth_stat.txt``):

.. code-block:: text

   cells 19522
   flops 5401 (DFFHQNx1_ASAP7_75t_L 5401)
   clock_gates 56
   vt L 6293 (32.2%), R 6817 (34.9%), SL 6412 (32.8%)
   cell_area_um2 2910.2

After the tree, hold repair and fill the tile held 22,789 cells (49,655 instances less 26,054 fill and 812 taps).
The requirements estimate 26,000.
A depth of 7 would add one 260-bit landing entry a tile and one queue entry in the spine, about 600 cells a tile, and no rate, because the six-cycle credit loop caps the rate at min(D, 6)/6.
We keep ``LANDING_DEPTH`` at 6, so no cells are added only to reach the estimate.

Outline
-------

The outer edge carries 758 pins in 18 slots of 6.67 um, on every third M5 track, which sets the width at 120.1 um of core.
The height then follows from the cell area at 56% final utilization: 55.6 um of die, not the planned 64 um.
The block's spine band takes up the difference.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Floorplan
     - die 121.176 x 55.620 um, core 120.096 x 54.540 um
   * - Placement (SS, ideal clock, 5% derates, 30 ps)
     - WNS +119.4 ps, TNS 0
   * - Clock tree and repair
     - setup WNS +1.8 ps, hold +5.1 ps, 3,470 hold buffers
   * - Global route
     - overflow 0, 26.8% of tracks used
   * - Detailed route
     - 0 violations, 130,499 um of wire, 36 minutes
   * - Final
     - 0 antenna violations, 55.5% utilization

Hold repair
-----------

Hold repair found 4,265 failing endpoints after the tree.
Most were the D pins of the landing entries, fed from ``land_data``, whose minimum input delay was zero:

.. code-block:: text

   [INFO RSZ-0046] Found 4265 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -39.409 | -22457.219 | u_landing_buffer/g_entry[5].stored[17]$_DFF_P_/SI
       10 |       0 |      18 |            0 |    +0.0% | -28.953 | -21544.418 | u_landing_buffer/g_entry[5].stored[39]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 3470 hold buffers.

These inputs come from spine flops clocked at the same mean arrival, which cannot change sooner than a scan flop's clock-to-output at the fast corner (27 ps for SDFHx1 at its lightest load).
The tile's constraints now give ``land_valid``, ``land_data`` and ``rst_n`` a minimum input delay of 25 ps, and the top's flat timing holds the spine to it.

Not checked in this run: sign-off timing with extracted parasitics, IR drop, DRC and LVS.

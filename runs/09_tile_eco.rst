Tile ECO for scan enable slew
=============================

The scripted ECO stage (``flow/common/eco.tcl``, ``make tile-eco``) on the routed tile, first on a copy of run 4 and then on run 6, on 4 threads.

Run 4
-----

Sign-off found 52 SE pins over the 320 ps slew limit at SS (worst 401 ps), all on the scan enable's last nets, where one BUFx24 drives 90 SE pins in a 15 x 12 um box and the extracted resistance is about twice the flow's estimate.
``repair_design`` on the extracted values alone inserted nothing (EST-0027); with the placement estimate read first and the extracted SPEF over it, and 20% of slew margin, it added 6 buffers.
The first attempt extracted in the same session as the repair, and the router then found 282,000 violations at 30% of its first pass and crashed: the extractor rewrites every wire that it reads.
Extraction now runs in a session of its own that writes only the SPEF.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Before
     - After
   * - Slew misses, SS
     - 52, worst 401.0 ps
     - 0, worst 250.3 ps
   * - Slew misses, FF
     - 55, worst 431.5 ps
     - 0, worst 232.9 ps
   * - Setup slack, SS
     - +14.9 ps
     - +14.1 ps
   * - Hold slack, worst corner
     - +4.4 ps
     - +4.1 ps
   * - DRC
     - 0
     - 0

Detailed routing took 36 of the stage's 40 minutes, about as long as the flow's own route.

Run 6
-----

The same stage on run 6 added 4 buffers and then stopped in the router's third pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_descriptor_table/g_entry\[13\].stored_descriptor\[30\]$_DFF_P_/SE does not have access point

New cells now keep one site clear on each side, and on DRT-1231 the stage takes out the wires of every net within 2 um of the named pin and routes again (up to three times).
That version has not yet been run on the tile, so run 6 stands without the ECO, with 18 SE pins over the limit at FF (worst 332 ps), and ``make signoff`` will run the stage again.

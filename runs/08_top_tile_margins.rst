Top on the tile of run 6
========================

``mlu`` from commit 5f00658 with the views of run 6, on 6 threads, to GDS, then ``signoff run signoff/mlu.toml`` twice: once while the tile's own sign-off was being run again (its power and IR figures are left out below, because the tile's report was missing during it), and once with ``--record`` after the tile's run had finished.

What the tile's margins changed
-------------------------------

No ``tileT_*`` input misses hold any longer.
The worst hold at FF is now on the spine's ``land_data`` wires into tiles 1, 3, 5 and 7 and on a few scan inputs of the spine, all within 17.3 ps:

.. code-block:: text

   fail setup/func/SS: -0.078134 ns (at least 0), u_spine.u_ingress_queue.read_pointer[3]$_SDFF_PN0_/QN to u_spine.u_egress.egress_flit[238]$_SDFF_PN0_/D; 60 of 12059 endpoints miss, by 1.536 ns in all
   fail hold/func/FF: -0.017339 ns (at least 0), u_spine.g_column[1].column_flit[1]$_DFF_P_/QN to u_spine.u_ingress_queue.g_entry[3].stored_data[266]$_DFF_P_/SI; 578 of 12052 endpoints miss, by 2.692 ns in all
   fail slew/func/SS: 30 pins over; worst _14179_/A 0.3896 ns (at most 0.32), place5637/A 0.3896 ns (at most 0.32)

Of the 578 hold misses at FF, 393 are ``land_data`` pins of tiles 1, 3, 5 and 7, read from the top's own timing of the routed database with the sign-off SPEF.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 7
     - Run 8
   * - Setup slack, SS
     - -98.8 ps, 112 endpoints
     - -78.1 ps, 60 endpoints
   * - Hold slack, FF
     - -30.2 ps, 1,428 endpoints
     - -17.3 ps, 578 endpoints
   * - Hold slack, SS
     - -15.9 ps, 21 endpoints
     - -3.0 ps, 1 endpoint
   * - Slew misses, SS
     - 35, worst 422 ps
     - 30, worst 390 ps
   * - DRC, LVS
     - pass
     - pass
   * - Placed top-level cells
     - 19,108
     - 19,362
   * - Power at the workload, tiles included
     - 100.2 mW
     - 100.9 mW
   * - Static IR drop, top alone
     - 1.37%
     - 1.38%

Setup still misses on the path from the queue's read pointer to the registers behind the egress and column clock gates, which the tree clocks about 65 ps before the queue.
The hold and slew misses are repaired on the extracted wires by the top's ECO stage (run 10).

The per-instance maps (``make ir-maps`` on the recorded run) add the top's drop at each tile to the tile's own and scale to 1.25 times the workload's power: the worst is ``u_tile_0`` on VSS at 2.25% (9.65 mV from the top, 2.94 mV inside the tile), and the spine's worst is 1.21%, all under 3%.
The scan shift simulation passed through all 37 chains of run 8's netlist with run 6's tile netlist linked in.

Tile with outer-edge margins
============================

``mlu_tile`` from commit 5f00658, on 6 threads, into its own folder and then promoted to ``build/mlu_tile``.
It decided how the tile leaves room for the top on its bank-busy and descriptor inputs.

Cause
-----

In run 5 the top missed hold at FF on 548 ``tileT_*`` inputs, by up to 34.4 ps, and run 7 confirmed it at sign-off:

.. code-block:: text

   fail hold/func/FF: -0.030198 ns (at least 0), tile1_bank_busy[7] to u_tile_1/bank_busy[7]; 1428 of 12052 endpoints miss

These inputs run from a top port straight into a tile pin.
Their budget counts from the mean clock arrival, but at the top the capture register sits behind about 0.57 ns of clock tree (the top's branch to the tile pin and the tile's own tree), and none of that tree is shared with the port's reference, so the 5% derates take 25 to 30 ps that the tile alone, with 0.23 ns of tree, never sees.
The tile met its own hold budget on these inputs by 1 to 2 ps.

Fix
---

The flow's repair after the tree now reads the tile's SDC with 40 ps of hold margin and 15 ps of setup margin on ``bank_busy``, ``desc_valid``, ``desc_index`` and ``desc_data`` (``outer_hold_margin``, ``outer_setup_margin`` in ``flow/mlu_tile/post_cts.tcl``).
Sign-off and the timing views read the SDC without them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 6
   * - Hold buffers after the tree and at global route
     - 3,761 and not counted
     - 2,857 and 80
   * - Flow's setup slack at global route
     - not recorded
     - +2.8 ps
   * - Sign-off setup slack, SS
     - +14.9 ps
     - +23.9 ps
   * - Sign-off hold slack, worst corner
     - +4.4 ps
     - +4.4 ps
   * - Detailed route violations
     - 0
     - 0
   * - Slew misses on SE pins
     - 52 at SS, worst 401 ps
     - 18 at FF only, worst 332 ps

The sign-off figures of run 6 come from ``signoff run signoff/mlu_tile.toml --only slack,electrical,clocks`` on the routed database; the full tile sign-off came after the ECO of run 9.
At the top, run 8 with these views no longer misses hold on any ``tileT_*`` input.

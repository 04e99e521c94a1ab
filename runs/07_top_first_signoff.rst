Top to GDS, first full sign-off
===============================

``mlu`` from commit 5f00658 with the views of run 4, on 6 threads, to GDS, then ``signoff run signoff/mlu.toml -j 4``.

Finish
------

Run 5 stopped in the finish step on fill cells in the rows on the die's south edge (PSM-0069).
``flow/mlu/rows.tcl`` now removes every row whose bottom or top is on the die edge before taps are placed.
Those rows lay only in the west and east margins beside the south tiles, so no logic lost room.
The finish step then read:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Sign-off
--------

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 31 s
   FAIL  electrical   6 of 13 items passed, 162 s
   FAIL  slack        23 of 30 items passed, 163 s
   PASS  ir           2 of 2 items passed, 732 s
   PASS  drc          3 of 3 items passed, 2844 s
   PASS  lvs          7 of 7 items passed, 339 s
   SIGNOFF FAIL mlu (not signed off): 25 passed; failed: structure, slack, electrical, record; open: levels

- Structure: 24 constant outputs and 23 unread inputs, all register bits above ENABLE's nine and the replica's route kind bit (always 0). They are now listed under ``[[allow]]`` with that reason.
- Setup at SS: -98.8 ps on 112 endpoints, 101 of them ``egress_flit`` and 11 ``column_flit``. The path runs from the queue's read pointer through the head multiplexer to registers behind clock gates, which the tree clocks 60 to 75 ps before the queue (``egress_flit`` at 515.6 ps mean, ``read_pointer`` at 581.9 ps).
- Hold: -30.2 ps at FF on 1,428 endpoints, mostly the ``tileT_*`` inputs of run 5, and -15.9 ps at SS on 21 ``ingress_flit`` inputs.
- Slew: 35 pins over 320 ps at SS, worst 422 ps, on nets of the spine.
- Record: the top had no row in ``runs/signoff.csv`` yet.

The flow's own timing after global routing read the setup path as met; sign-off's extraction reads it about 100 ps worse.
IR drop at the workload's power was 1.37% (9.6 mV), against the top's 1.8% share, with the bumps of ``signoff/mlu.bumps.toml`` as sources.
DRC found no violation in the 195 windows that it checked, and took 47 minutes of the 50.

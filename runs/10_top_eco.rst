Top ECO on run 8
================

The scripted ECO stage (``flow/common/eco.tcl``, ``make top-eco``) on a copy of run 8's routed database, on 5 threads.
It is the first run of the stage at the top, where it repairs slew, setup and hold on the extracted wires.

Repair
------

.. code-block:: text

   [INFO RSZ-0034] Found 97 slew violations.
   [INFO RSZ-0038] Inserted 92 buffers in 92 nets.
   [INFO RSZ-0094] Found 38 endpoints with setup violations.
   [INFO RSZ-0051] Resized 28 instances: 2 up, 0 up match, 0 down, 26 VT
   [INFO RSZ-0046] Found 856 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 352 hold buffers.
   ECO: 744 new or resized cells

On its own extraction, setup ended at +5.3 ps and hold at +5.0 ps.
The stage's extraction reads fewer endpoints than sign-off's (38 setup misses against 60), so the figures after routing are to be judged at sign-off.

Routing
-------

The first attempt stopped in the router's third pass, after 12 minutes for the first:

.. code-block:: text

   [ERROR DRT-1231] Pin u_spine.u_ingress_queue.g_entry\[5\].stored_data\[272\]$_DFF_P_/SI does not have access point

As on the tile (run 9), new cells now keep one site clear on each side, and the stage takes out the wires of every net within 2 um of such a pin and routes again.
The second attempt, with both changes, stopped on the same pin in the same pass, so the padding did not help there.
The stage then took out 189 nets around the pin and routed again.
That time the router passed the point, but it ended its 64 passes with 303 violations, and the stage refused the result:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 303.
   Error: eco.tcl, 175 ECO: detailed routing left violations, see .../reports/5_eco_drc.rpt

.. list-table::
   :header-rows: 1

   * - Violation
     - Count
   * - Metal spacing
     - 206
   * - Short
     - 64
   * - End-of-line keep-out
     - 18
   * - Cut spacing table
     - 12
   * - End-of-line spacing
     - 3

Many lie between signal wires and the supply rails on M2 (clock delay nets of the tree) or at the west edge (``ingress_flit[2]`` against VSS on M4), away from the ECO's own cells.
Not tried yet: taking out only the named pin's own nets, and routing the ECO's changes from the global route with the rest of the wiring held.
Run 8 stands as the top's result.

Top ECO on run 8 with the new stage
===================================

The routed ECO of run 16 (``flow/common/eco.tcl`` at commit 7a6705d, the same script but for one comment) on a copy of top run 8 (D = 6, tile run 6 views), on 4 threads.
Slack and slew are the stage's own extraction; neither the finish step nor the sign-off command ran on the result.

.. code-block:: text

   ECO: 713 new cells, 31 resized, 0 placed cells moved
   ECO: 1550 nets to route, 837 of them unrouted, 81 held nets split on a pin
   [INFO DRT-0199]   Number of violations = 0.

The router's passes went 3,449, 106, 79, 6, 1 and 0 violations, in 28.9 of the stage's 33.5 minutes.
A comparison of every non-filler instance's location and orientation before and after found no placed cell moved, and the check that does this failed as it must when one locked cell was moved by one site.

==========================  =================  =================
Figure (own extraction)     Run 8              Run 8 + ECO
==========================  =================  =================
setup, SS                   -78.1 ps           -36.4 ps
hold, SS                    -1.6 ps            +20.1 ps
hold, FF                    -17.3 ps           -1.2 ps
slew pins over              30 at SS, 4 at FF  0
router violations           0                  0
==========================  =================  =================

The stage now routes clean at the top as well, where run 10 ended with 303 violations.
Setup stays negative on the queue-to-egress paths of run 13, which repair cannot close, and hold at FF ends 6 ps short of the +5 ps that the repair aimed at, so the flow's hold margin before routing and the ECO's hold margin both need raising.
The ECO has not yet run on run 12, the top at D = 7.

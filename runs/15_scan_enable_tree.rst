Scan enable distribution
========================

A study of the ``scan_en`` distribution at both levels: the tile at D = 7 through the flow to detailed route on 3 threads with the platform's ``setRC.tcl``, and the top on run 8's global placement.
Neither database went through the ECO stage or the sign-off command.

Cause
-----

Until now the scan swap connected every SE pin to the ``scan_en`` port and left the net to the flow's ``repair_design``.
Repair built a tree of 154 buffers in the tile with fanouts up to 98 and nets up to 257 um of estimated wire, and on extracted wires the resistance of those nets came out 1.5 to 2 times the flow's estimate (runs 9 and 14), so SE pins went over the 320 ps slew limit after routing (18 pins at FF in run 6).

Fix
---

``scan_enable_tree`` in ``flow/common/scan.tcl``, called by both stitch scripts once the chains are stitched, removes the buffers that repair had put on ``scan_en`` and builds a tree by chain region:

* each SE pin goes with the chain that its flop is on, and clock-gate SE pins and the top's tile pins with the chain of the nearest flop
* leaf BUFx8 with at most 40 SE pins within 24 um (half-perimeter), inner BUFx12f with at most 12 buffers within 100 um, each at the centroid of its loads
* a BUFx16f root at the port, with repeaters until every trunk net is within 80 um and 8 loads

The bounds keep the slew under the limit with twice the platform's wire resistance.
The proc checks the finished tree against its bounds (FLW-0910), and the check fails on the tree that repair built (62 nets over the bounds).

Before and after
----------------

Placed tile (``3_place.odb``, slow / fast corner):

======================================  ==============  ==============
Figure                                  Before          After
======================================  ==============  ==============
buffers, area                           154, 19.4 um2   165, 30.8 um2
stages, port to SE pin                  4               6
largest fanout                          98              40
largest net, half-perimeter / wire      111.6 / 256.6   67.8 / 75.1 um
worst SE slew, setRC                    194.5 / 125.9   89.5 / 52.3 ps
worst SE slew, resistance doubled       227.9 / 224.0   95.9 / 61.8 ps
======================================  ==============  ==============

After detailed routing (0 violations, 1 h 29 min) the worst SE pin on the extracted wires is 162 ps at SS and 161 ps at FF, against 332 ps at FF in run 6.
The flow's own extraction before the ECO stage still lists 126 slew misses, none of them on SE pins: 124 are in ``u_bank_crossbar`` and 2 in ``u_descriptor_table``, the kind of miss that run 11 showed.

At the top (run 8's placement) the tree has 195 buffers against 126, the largest fanout falls from 94 to 40 and the longest net from 117.7 to 85.6 um, and the worst SE slew with doubled resistance from 250.9 / 217.7 ps to 91.0 / 59.5 ps.

What remains
------------

The tree is not protected from timing repair.
Marking its buffers ``dont_touch`` stopped global-route repair (``[ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance scan_enable_buffer_1_3``), so they are unmarked, and ``repair_timing`` removed one leaf (leaving one net of 50 loads and 124 um) and resized seven buffers.
It does so because the flow's merged constraints time ``scan_en`` at a 500 ps input delay at 1 GHz, where the two extra stages make the SE paths to the clock gates critical after CTS (down to -21 ps before repair), while neither sign-off mode times that path at 1 GHz.
The top was not taken beyond detailed placement with the tree.

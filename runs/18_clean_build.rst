Clean build with the queue head copy
====================================

Both levels built from an empty ``build/`` in a second checkout, stage by stage with the Makefile's own targets in the order of ``make signoff``: ``make signoff-tile``, then ``make top-final``, then ``make -o signoff-tile -o top-final signoff-top``, ``make targets``, ``make shift-sim``, ``make flat-timing`` and ``make ir-maps``.
The tile's stages up to routing ran at commit 7c073d0 and its ECO again at 9e81eee, the top from synthesis at 9e81eee and its ECO at f633bec.
The tile's inputs did not change between these commits except for the ECO script, and the tile's ECO run again with the script of f633bec gave a byte-identical DEF.
Flow threads were pinned at 8 (tile) and 6 (top), sign-off at 8.

Tile
----

The first ECO repaired slew only (7 buffers), and sign-off then failed setup at func/SS by 1.0 ps on one endpoint, ``rst_n`` into a bank skid clock gate's enable.
The tile's ECO now repairs setup and hold on the extracted wires as the top's does (``flow/mlu_tile/eco.mk``).

.. code-block:: text

   ECO: 9 new cells, 2 resized (0 of them shifted), 0 placed cells moved
   ECO: slow setup -1.4 ps before, 8.5 ps after
   ECO: fast hold 4.9 ps before, 5.0 ps after
   SIGNOFF PASS mlu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/mlu_tile.toml --release`` on the same database also gave SIGNOFF PASS.

Top
---

The head copy (commit e41dc59) took the E2 fan-out off the failing list.
On the ECO's own extraction of the routed top, before the ECO, no path inside the spine missed: the worst was the ingress gate's enable at +7.9 ps, against -41.0 ps from the read pointer to the egress register in run 12.

The flow repaired hold into the tile pins 20 ps beyond its 10 ps margin (commit 401dd79), which took 9,274 hold buffers after the tree and 481 after global route.
A 40 ps margin everywhere had stopped repair at its buffer limit on the ingress ports in a study (RSZ-0060).
Global route had no overflow and detailed route ended with 0 violations.

The first ECO stopped at ``check_placement`` (DPL-0033), because a resized cell was locked where it stood and overlapped its neighbour.
Resized cells are now legalized with the new ones (commit f633bec).
The second round inserted 46 slew buffers and 16 hold buffers and routed clean, but refused its result:

.. code-block:: text

   ECO: 64 new cells, 7 resized (1 of them shifted), 0 placed cells moved
   ECO: slow setup -15.7 ps before, -19.2 ps after
   Error: eco.tcl, 320 ECO: slow setup slack fell below zero

The port-to-tile paths that miss carry no logic at the top, and they moved because the registers' mean arrival, which the port budgets count from, rose by 3.5 ps.
For this run the refused database was carried to the finish step and sign-off by hand, so ``make signoff`` itself stops at the top's ECO on this run.

The failing paths are ``desc_valid`` and ``desc_index`` into tiles 2, 3, 6 and 7.
On the extracted wires the tile branch's columns reach their pins at these times (SS, ps):

=====================  =========  =========  =========  =========
Column                 0 (0, 4)   1 (1, 5)   2 (2, 6)   3 (3, 7)
=====================  =========  =========  =========  =========
tile pin               332.9      332.7      311.7      306.4
=====================  =========  =========  =========  =========

The tree step had levelled them within 1 ps on the placement estimate.
At the fast corner the east columns lead by 16 and 21 ps.
The spine's mean arrival is 583.1 ps at SS, so the west tiles' registers sit 5.5 ps and the east tiles' 26 to 32 ps before it.
``flow/mlu/eco_balance.tcl`` now gives each column buffer one delay buffer for each 24 ps that it leads the latest column by.
On a copy of this run it added one buffer in front of columns 2 and 3 and, by the ECO's own extraction, took setup to -10.9 ps and FF hold to -2.0 ps. The copy went through the finish step, and on its final SPEF (timed in our own session with sign-off's SDC, not by the sign-off command) the worst paths read -12.1 ps into tiles 3 and 7 and -7.5 ps into tiles 2 and 6 at SS, with the same -2.1 ps hold miss at FF. It has not been signed off.

Results
-------

===================================  ====================  ====================
Figure                               Tile                  Top
===================================  ====================  ====================
verdict                              SIGNOFF PASS          SIGNOFF FAIL
setup, func SS                       +8.8 ps               -19.6 ps, 14 endpoints
hold, FF                             +5.0 ps               -2.0 ps, 1 endpoint
clock pin slew, TT                   25.8 ps               81.8 ps, 13 pins over 60
placed cells                         24,396                26,315
cells in all                                               221,483
utilization                          57.4%
IR drop at the workload's power      0.41%                 1.41%
power                                11.0 mW               105.4 mW
DRC, LVS                             pass                  pass
===================================  ====================  ====================

The top also fails ``electrical`` on the port buffers (the 'tool:' row) and ``record``, since runs/signoff.csv still holds run 8's figures.

The project's own checks on this run:

* ``make targets``: all pass (tile SLVT 20.5%, spine SLVT 4.0%, channels 10.152 um, 221,483 cells).
* ``make shift-sim``: passes on all 37 chains (tile chains 1,416, spine chains 1,301 and 1,302, ``reg_clk`` chain 139).
* ``make ir-maps``: passes, worst ``u_tile_4`` VSS at 2.27% of 3% at 1.25 times peak, spine 1.51%.
* ``make handoff`` and ``make handoff-check``: every view of both levels read back. The bump check of ``handoff-check`` read a column that the bump table no longer has, and now requires each bump to cover M9 pins of its own net and none of the other.
* ``make flat-timing``: fails, setup -30.7 ps at SS on 55 port-to-tile endpoints and hold -6.7 ps at FF on 3 endpoints (2 port to spine, 1 spine to spine). Every spine-to-tile land path meets at both corners, against -23.6 ps on 3,881 in run 12.

Not run
-------

The levelled ECO copy was not signed off.
``signoff run --release`` was not run at the top, whose ordinary run fails.
The 13 clock pins over the slew limit were not traced.

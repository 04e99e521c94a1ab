Tile input margin, ungated clock groups and the top ECO
=======================================================

Both levels built from an empty ``build/`` in a second checkout.
``make signoff`` ran at commit e340183 through the tile's sign-off and the top's detailed route (the top's flow files and ``constraints/mlu.sdc`` were taken to 05262dc before the top's synthesis started).
It stopped at the top's ECO, which was then run again from the same extraction at each of the commits below, and the last round at be21aa4 was carried to the finish step and sign-off by hand.
The tile's inputs did not change after e340183, so its database was not built again; its ECO ran with the ECO script of e340183.
Flow threads were pinned at 8 (tile) and 6 (top), sign-off at 8.

Changes
-------

* The tile builds ``bank_busy``, ``desc_valid``, ``desc_index`` and ``desc_data`` 50 ps inside their setup budget instead of 15 (derivation in the specification, Between the levels).
* The spine's ungated registers sit behind one clock buffer for each group no wider than 40 um (six groups) instead of one buffer over 270 um.
* The top's flow repairs hold on its own core-clock inputs 20 ps beyond their budget.
* The top ECO repairs hold to 15 ps instead of 5, levels the tile clock columns to the spine's mean arrival less the tile's insertion delay, and lengthens the spine's own clock delay chain when the columns come out late.

Tile
----

.. code-block:: text

   ECO: slow setup -0.0 ps before, 9.1 ps after
   ECO: fast hold 4.4 ps before, 5.4 ps after
   SIGNOFF PASS mlu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The worst path from a descriptor input now has +138 ps at SS (``desc_index[1]`` into a cursor), against +21 ps from ``desc_valid`` into a cursor clock gate in run 18.

Top
---

With the ungated registers in six groups, the worst register clock pin slew on the placement estimate at TT fell from 101 ps (run 18's tree) to 37 ps, and the worst pins are now the tile clock pins.
The tree step levelled the tile pins at 334.1 to 335.0 ps against a spine of 580.0 ps (SS), and the flow repaired hold with 8,316 buffers after the tree and 201 after global route.
Global route had no overflow and detailed route ended with 0 violations.

On the ECO's extraction the tile branch came out late this time, where run 18's came out early:

=====================  =========  =========  =========  =========
Column                 0 (0, 4)   1 (1, 5)   2 (2, 6)   3 (3, 7)
=====================  =========  =========  =========  =========
tile pin, run 18       332.9      332.7      311.7      306.4
tile pin, run 19       382.4      374.0      354.1      346.5
=====================  =========  =========  =========  =========

The pins were due at 330.5 ps (spine 575.7 ps less the tile's 245.2 ps).
Most of the difference is the 135 um net from ``tile_clock_repeat_root_1`` to ``tile_clock_2_0``, which took 42 ps on the extracted wire against 15 ps in run 18 (24.0 fF and 2.57 kohm summed over its segments, against 17.3 fF and 1.77 kohm).
With the tiles up to 52 ps late, 1,792 endpoints at FF had less than 15 ps of hold, almost all ``land_data`` into the tiles, and the worst was -22.1 ps.

``flow/mlu/eco_balance.tcl`` now puts two delay buffers into the spine's chain and one in front of each east column:

.. code-block:: text

   ECO: tile clock pins due at 330.5 ps (spine registers less 245.2 ps inside the tile)
   ECO: latest column 52.0 ps late, 2 delay buffers ahead of the spine, which now reaches its registers at 622.2 ps
   ECO: tile_clock_0_2 at 354.1 ps, 22.9 ps early, 1 delay buffers
   ECO: tile_clock_0_3 at 346.5 ps, 30.5 ps early, 1 delay buffers

One buffer moved an east column by 11 to 19 ps only, since it also unloads the wire ahead of it, so the columns end within about 17 ps of each other.

The ECO's repair then failed four times before it ran through:

=========  =====================================================================  ===============================
Commit     Change                                                                 Result
=========  =====================================================================  ===============================
05262dc    (as built)                                                             GRT-0703 at the first setup move
d1e7bc2    global route made up to date between repairs                           GRT-0703 at the first setup move
7f772d9    wires of the nets that the balance hook splits removed                 GRT-0703 at the first setup move
d8f7a26    timing repaired before slew, with the ports' nets and cells held       GRT-0703 at the first setup move
27c26db    placement estimate set again after the incremental route starts        GRT-0703 at the first setup move
9927db8    top repairs hold only                                                  RSZ-3009, tile pins held too
be21aa4    hardened tiles left out of the held cells                              routed, refused
=========  =====================================================================  ===============================

The first move of setup repair was on the path from ``ingress_flit[96]`` to ``ingress_data[96]`` each time, and we did not find which net the incremental global route failed on.
The last round inserted 1,034 hold buffers, 34 slew buffers and resized 9 cells, and routed clean:

.. code-block:: text

   ECO: 2092 new cells, 9 resized (3 of them shifted), 0 placed cells moved
   ECO: 4147 nets to route, 2053 of them unrouted, 81 held nets split on a pin
   ECO: slow setup 3.7 ps before, -5.0 ps after
   Error: eco.tcl, 366 ECO: slow setup slack fell below zero

Its own extraction read FF hold at +11.6 ps (from -22.1).
The ECO refused the result because setup fell below zero, and the refused database was carried to the finish step and sign-off by hand, as in run 18.

Results
-------

===================================  ====================  ====================
Figure                               Tile                  Top
===================================  ====================  ====================
verdict                              SIGNOFF PASS          SIGNOFF FAIL
setup, func SS                       +9.0 ps               -4.6 ps, 3 endpoints
hold, FF                             +5.4 ps               +11.3 ps
clock pin slew, TT                                         36.3 ps (limit 60)
port skew, SS                                              50.8 ps on 1 register (limit 50)
placed cells                         24,403                27,168
cells in all                                               222,392
utilization                          57.4%
IR drop at the workload's power      0.41%                 1.41%
power                                11.0 mW               106.2 mW
DRC, LVS                             pass                  pass
===================================  ====================  ====================

``signoff run signoff/mlu_tile.toml --release`` on the same tile also gave SIGNOFF PASS.

The top's three setup misses are all inputs of the ingress register: ``ingress_flit[96]`` (-4.6 ps), ``ingress_flit[67]`` (-1.5 ps) and ``ingress_valid`` into the ingress clock gate (-0.6 ps).
The flow's new hold margin on those inputs lengthened them, and the ECO, which would have repaired them, cannot repair setup at the top.
The port skew miss is the ingress ``ingress_loaded`` register, clocked 50.8 ps after the spine's mean once the ECO had put two more buffers into the spine's chain.
The hold misses of run 18 (-2.0 ps) and the clock slew misses (81.8 ps) are gone, and their pending rows were removed.
With the pending rows of this run, ``signoff run signoff/mlu.toml --only slack,clocks,electrical,record`` on the same database reads each of the four as open and none as failed.
The top also fails ``electrical`` on the port buffers (the 'tool:' row, unchanged) and ``record``, since runs/signoff.csv still holds run 8's figures.

The project's own checks on this run:

* ``make targets``: all pass (tile SLVT 20.6%, spine SLVT 3.8%, channels 10.152 um, 222,392 cells).
* ``make shift-sim``: passes on all 37 chains (tile chains 1,416, spine chains 1,301 and 1,302).
* ``make ir-maps``: passes, worst ``u_tile_4`` VSS at 2.28% of 3% at 1.25 times peak, spine 1.60%.
* ``make flat-timing``: fails on 4 setup endpoints at SS, ``scan_in[13]`` into a tile 3 scan input (-11.9 ps) and ``land_valid[7]`` into three landing-entry clock gates of tile 7 (up to -6.0 ps). Hold meets at both corners (+0.2 ps at FF), against -6.7 ps in run 18, and the port-to-tile setup misses of run 18 (-30.7 ps on 55) are gone. The flat reference is the mean over every register, 610.7 ps at SS, with the tiles' registers 25.7 ps before the spine's (608.1 against 633.8 ps); at FF they sit 6.9 ps before it.

Not run
-------

The handoff views were not written again from this run.
``signoff run --release`` was not run at the top, whose ordinary run fails.
We did not find the net on which the incremental global route stopped the top's setup repair, and the cause of the tile branch's 42 ps wire between ``tile_clock_repeat_root_1`` and ``tile_clock_2_0`` (its layers were not read) is open.
The new check of ``make handoff-check-bad`` on the bump table ran on run 18's views only.

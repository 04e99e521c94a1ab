Faster tile branch, delay cells and the global-route level
==========================================================

Run 25 takes the tap form of run 24 with chains by clock gate (case c) and changes three things: the tile branch is built from BUFx16f with no root buffer of its own, the tree step's hold repair may use the HB delay cells, and the two 20 ps hold margins are set to zero (case d).
Case e is case d with the tile columns levelled again on the global route (``TOP_GRT_BALANCE = 1``).
Both ran from run 24's case c placement (run 21's floorplan, chains by clock gate), in scratch ``TOP_OUT`` folders, at commit fb81d29:

.. code-block:: text

   make -C $FLOW_HOME -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/mlu/config.mk TOP_OUT=<scratch> \
     RESULTS_DIR=<scratch>/results LOG_DIR=<scratch>/logs REPORTS_DIR=<scratch>/reports OBJECTS_DIR=<scratch>/objects \
     NUM_CORES=<threads> DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
     TOP_CLOCK_PLAN=tap TOP_SCAN_ORDER=clock TOP_TILE_CLOCK_CELL=BUFx16f_ASAP7_75t_L TOP_TILE_CLOCK_ROOT=0 \
     TOP_HOLD_CELLS='HB*xp67_ASAP7_75t_*' TOP_INPUT_HOLD_MARGIN=0 TOP_TILE_HOLD_MARGIN=0 [TOP_GRT_BALANCE=1] <steps>

The tree step and global route ran on 4 threads, case d's detailed routing on 8 and case e's on 4.
The tile is run 21's throughout.

Tile branch
-----------

Release 1.0's branch from the tap took 213 ps at SS, in four BUFx12 stages of 41 to 52 ps each and wires of 10 to 28 ps.
BUFx12 is the slowest buffer of its size in the kit at these loads (37 ps into 23 fF at 20 ps slew, against 29.5 ps for BUFx12f and 30 ps for BUFx16f), and the root buffer at the tap added a stage.
Placement estimate, SS, clock arrival at each stage's input and output:

========================  ================================  =========================
Stage                     Case c (BUFx12, root at the tap)  Case d (BUFx16f, no root)
========================  ================================  =========================
tap (``clkbuf_0_clk/Y``)  131.5 ps                          135.5 ps
root buffer               131.7 to 158.2 ps                 none
middle (x = 273 um)       162.4 to 203.6 ps                 140.5 to 174.1 ps
pair (x = 142, 405 um)    232.1 to 284.7 ps                 203.9 to 246.1 ps
column (four)             294.3 to 335.8 ps                 256.4 to 289.1 ps
tile pins                 344.1 to 345.4 ps                 297.0 to 298.3 ps
========================  ================================  =========================

The 131 um wires from the middle buffer to the pair buffers still take 29 ps and give the pair buffers a 105 ps input slew, which costs them 10 ps.

Tree step
---------

=============================================  =========  ===============  ===============
Tree step, SS                                  Run 21     Run 24, case c   Case d
=============================================  =========  ===============  ===============
spine mean arrival                             579.8 ps   587.0 ps         543.0 ps
tile pins                                      334.5 ps   344.4 ps         297.7 ps
spine delay buffers below the tap or port      7          7                5
tiles against spine at FF                      +0.9 ps    +5.6 ps          +8.6 ps
hold buffers                                   8,853      3,867            966 (all HB4xp67)
setup, worst (flow estimate)                   -0.1 ps    +11.6 ps         +11.6 ps
hold, worst (flow estimate)                    +6.8 ps    +0.9 ps          +10.0 ps
=============================================  =========  ===============  ===============

.. code-block:: text

   [INFO FLW-0923] Tile branch taps clknet_0_clk, driven by clkbuf_0_clk at 234.5, 85.0 um, with 2 loads.
   [INFO FLW-0912] Before balancing: spine 417.2 ps, tile pins 304.6 ps, tile insertion 245.2 ps, tiles late by 132.6 ps.
   [INFO FLW-0913] After balancing with 5 buffers: spine 543.0 ps, tile pins 297.0 to 298.3 ps (mean 297.7), tile registers 542.9 ps.
   [INFO FLW-0917] At the fast corner: spine 344.2 ps, tile registers 352.8 ps, tiles late by 8.6 ps.
   [INFO RSZ-0032] Inserted 966 hold buffers.

Case d's hold cells by class (``make top-hold-classes``):

.. code-block:: text

    buffers  source                                             load
        336  port ingress_flit                                  logic
        318  logic                                              flop
        128  flop u_spine.u_ingress_queue.g_entry*              scan input
         44  flop u_spine.g_column*                             scan input
         32  flop u_spine.g_column*                             logic
         26  flop u_spine.u_egress                              scan input

The resizer ranks the free buffers by their hold delay over their area and took HB4xp67_ASAP7_75t_R for every one of them.
A hold path from ``ingress_flit[96]`` at FF shows where the requirement comes from: the reference register near the spine's mean is clocked at 320.2 ps (early), the ingress register at 377.0 ps (late), because its gated branch hangs on a trunk net with 102 ps of slew, and 8 ps of uncertainty less 5.4 ps of library hold time come on top.
Two HB4xp67 (40.7 and 36.6 ps) and the input buffer cover it.

Global route
------------

Case e's hook (``flow/mlu/grt_balance.tcl``) levels the columns and the ungated groups on the global route's estimate with the routed ECO's own script, routes the changed nets, and repairs setup and hold again.

.. code-block:: text

   [INFO FLW-0930] Global route, before levelling: spine 600.4 ps, tile pins 334.2 to 338.5 ps, at SS.
   ECO: tile_clock_0_3 at 334.3 ps, 20.9 ps early, 1 delay buffers
   ECO: clk_ungated_root_2's registers +50.7 ps from the spine's mean, 1 delay buffers removed, +25.1 ps after
   [INFO FLW-0930] Global route, after levelling: spine 600.1 ps, tile pins 358.5 to 362.8 ps, at SS.
   [INFO RSZ-0032] Inserted 228 hold buffers.

The global route's estimate reads the whole clock about 56 ps slower than the placement estimate (600 against 544 ps at SS), and the tile columns 16.1 to 18.8 ps earlier against the spine.
One BUFx4 (24 ps) per column overshoots, so case e's columns end 5.2 to 7.9 ps late at SS and 9.2 to 11.8 ps late at FF on that estimate.

=====================================  =============  =============  =============
Global route                           Run 21         Case d         Case e
=====================================  =============  =============  =============
overflow                               0              0              0
wire length                            440,559 um     427,008 um     not read
setup after repair, worst              -5.2 ps        +3.0 ps        +6.9 ps
hold after repair, worst               not read       +10.0 ps       +10.0 ps
hold buffers added                     269            93             93 + 228
hold buffers, tree step and route      9,122          1,059          1,287
tile columns against the spine (SS)    not read       -17.5 to       +5.2 to
                                                      -20.9 ps       +7.9 ps
=====================================  =============  =============  =============

The 228 buffers of the hook's repair are the platform's own, since only the tree step and the ECO free the delay cells.

The tile's tree
---------------

The insertion is the tile pins' arrival plus the tile's own tree, so the tile's tree step was run again from run 21's tile placement (3 threads, one case at a time), with the tile's constraints and the placement estimate.
The baseline rebuilt run 21's tile ``4_cts.odb`` byte for byte.
These are tree-step figures, where the baseline reads 267.9 ps at SS against the 245.2 ps that the routed tile's view gives.

===============================================  ==========  ==========  ==========  ============  ============
Case (tile tree step)                            Mean SS     Spread SS   Mean FF     Hold cells    Setup, worst
===============================================  ==========  ==========  ==========  ============  ============
run 21 (BUFx12)                                  267.9 ps    43.3 ps     152.8 ps    4,454         +2.40 ps
BUFx16f                                          251.7 ps    34.6 ps     147.1 ps    4,872         +1.90 ps
BUFx16f, clusters of 30 within 100 um            250.7 ps    36.1 ps     146.3 ps    4,865         +0.67 ps
BUFx12f                                          247.0 ps    41.6 ps     141.2 ps    4,492         +0.63 ps
BUFx12f, gates swapped to ICGx2_ASAP7_75t_L      231.3 ps    42.8 ps     135.3 ps    3,746         +0.43 ps
BUFx12f, gates swapped, ``-no_insertion_delay``  205.5 ps    133.1 ps    121.5 ps    4,262         +0.31 ps
===============================================  ==========  ==========  ==========  ============  ============

Hold cells are counted as the ``hold*`` instances of each database, and worst hold after repair was +7.3 to +7.9 ps in every case.
The tile's 57 gates are ICGx1_ASAP7_75t_R, whose weak output took 40 ps with 50 ps of slew into the first buffer of an f-cell subtree, and the LVT x2 gate takes 25 ps.
BUFx12f with the gates swapped by ``replace_cell`` before the tree step takes 36.6 ps off the tree at SS and 17.5 ps at FF, with no wider spread and 700 fewer hold cells.
Without the builder's insertion-delay balancing the registers spread over 133 ps, so that setting is not usable.
Routing, sign-off and the shift mode of the shorter tile tree were not run, and the tile's routed insertion with it is not known.

While reading the tile's tree step we found that the flow never applies the tile's placement wire values (``flow/mlu_tile/wire_rc.tcl``): the flow's ``load.tcl`` sources the platform's ``setRC.tcl``, not ``SET_RC_TCL``, so the 1.42 times signal resistance is used only by the tile's routed ECO.

Case d, routed
--------------

Case d's detailed routing (8 threads) ended with no violations after 11 passes in 83 minutes, against 17 passes in run 21, with 386,911 um of wire.
The ECO (``flow/mlu/eco.mk``, 8 threads) and the final step then ran on the routed database.

.. code-block:: text

   ECO: tile clock pins due at 308.8 ps (spine registers less 245.2 ps inside the tile)
   ECO: tile_clock_0_3 at 281.0 ps, 27.7 ps early, 1 delay buffers
   ECO: tile_clock_0_2 at 287.7 ps, 21.1 ps early, 1 delay buffers
   ECO: tile_clock_0_1 at 291.8 ps, 16.9 ps early, 1 delay buffers
   ECO: tile_clock_0_0 at 298.8 ps, 9.9 ps early, 0 delay buffers
   ECO: clk_ungated_root_2's registers +60.5 ps from the spine's mean, 1 delay buffers removed, +34.8 ps after
   ECO: clk_ungated_root_6's registers +20.1 ps from the spine's mean, 1 delay buffers removed, -2.3 ps after
   ECO: slow setup 19.3 ps before, 17.0 ps after
   ECO: slow hold 25.4 ps before, 26.6 ps after
   ECO: fast hold 2.1 ps before, 2.4 ps after

On the extracted wires the tile columns came out 9.9 to 27.7 ps early, where the placement estimate had them level and the global route's estimate 17.5 to 20.9 ps early.
The global route's estimate therefore had the columns' mean right (19.0 against 18.9 ps early) but not their spread.
The ECO moved the clock by three BUFx4 ahead of columns 1 to 3 and by two of the tree builder's delay buffers taken out ahead of ungated groups.

The hold repair of the ECO works to 15 ps on the extracted wires (``ECO_HOLD_MARGIN``), and it put in 1,135 delay cells, although the worst hold before it was already +2.1 ps at FF.
By ``make top-hold-classes`` they went mostly to scan hops out of the queue entries (353 more) and out of the dispatch columns (188 more), and to paths from the dispatch columns' flops (153 more) and the queue's own flops (119 more) into logic.
The resizer's RSZ-0032 line counts fewer buffers than the database holds (289 against 1,135 here), so the counts below are the database's ``hold*`` instances, which for run 21 gives 10,674 rather than the 10,249 of its log lines.

=========================================  =========================  =========================
Hold buffers (database)                    Run 21                     Case d
=========================================  =========================  =========================
tree step                                  8,853 (BUFx2, BUFx6f)      966 (HB4xp67)
global route                               269                        101 (BUFx2)
routed ECO                                 1,552                      1,135 (HB4xp67)
in all                                     10,674                     2,202
``ingress_flit``, most on one bit          9                          3
``ingress_flit``, mean a bit               8.60                       2.25
=========================================  =========================  =========================

.. code-block:: text

   ingress_flit: 336 bits, at most 3 hold buffers a bit, 2.25 on average
          2 bits with 1
        249 bits with 2
         85 bits with 3
   ok    spine cells: 19691 ({'R': 8490, 'SL': 1086, 'L': 10115})
   ok    placed cells in all: 214915 (8 x 24403 + 19691)

Case d, sign-off
----------------

Sign-off ran in a second checkout at fb81d29 whose ``build/`` held case d as the top and run 21's tile and tile sign-off runs (``signoff run signoff/mlu.toml -j 8 --out build/signoff/mlu``).
That checkout has no lock beside it, so the lock read N/A.

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 133 s
   OPEN  slack        29 of 30 items passed, 134 s
           fail setup/func/SS: -0.01069 ns (at least 0), tile4_desc_valid to u_tile_4/desc_valid; 14 of 13428 endpoints miss, by 0.08683 ns in all
   PASS  drc          3 of 3 items passed, 3140 s
   FAIL  record       19 of 21 items passed, 0 s
           fail cell_area_um2: 3449.5, recorded as 4008 (within 80.2)
           fail wire_length_um: 3.8784e+05, recorded as 3.9661e+05 (within 7.93e+03)
   SIGNOFF FAIL mlu (not signed off): 26 passed; failed: record; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The record fails because the committed record is run 21's, which a design with 8,500 fewer cells cannot match.
The slack item is the tile descriptor inputs' miss of run 22, now 10.7 ps, on tile 4.
On that path the reference register's clock arrives late at 598.4 ps and tile 4's pin early at 269.3 ps, since after the ECO column 0 (tiles 0 and 4) was 22.9 ps early against the spine.

===========================================  ================  ================
Sign-off, top                                Run 21            Case d
===========================================  ================  ================
placed cells (top level)                     28,183            19,691
cell area                                    4,008 um2         3,449.5 um2
wire length                                  396,606 um        387,841 um
insertion at SS / FF (sign-off figure)       589.5 / 381.4 ps  556.7 / 359.9 ps
setup, func SS                               +9.3 ps           -10.7 ps
hold, worst of SS and FF                     +6.7 ps           +1.4 ps
clock skew / port skew                       81.9 / 33.2 ps    88.5 / 41.2 ps
IR drop                                      1.41%             1.41%
block power at the workload                  106.75 mW         104.83 mW
of it, the top level (less the tiles)        18.64 mW          16.71 mW
of it, clock power                           3.21 mW           3.16 mW
===========================================  ================  ================

Run 21's setup is from its sign-off with the tile's raw views; with the folded models it read -8.0 ps (run 22).
The top level's power fell by 1.93 mW, nearly all of it in combinational power (10.29 to 8.30 mW), which holds the hold buffers.

The shared clock path of each class at SS, from the sign-off timing report: a path between a tile and the spine shares the port's two repeaters and ``clkbuf_0_clk``, about 137 ps, and a path between spine registers shares also the five delay buffers below the tap, about 269 ps, and the tree builder's tree down to where the two registers part.
A port path shares nothing, since its budget counts from a reference register's clock.

The project's own checks ran in the same checkout.

.. code-block:: text

   REFERENCE func SS all 542.2 spine 556.7 tiles 540.5
   RESULT func SS setup 9.2 0.0 0
   RESULT func SS hold 15.6 0.0 0
   REFERENCE func FF all 354.0 spine 359.9 tiles 353.3
   RESULT func FF hold -1.2 -1.2 1
   PATH func FF hold 1 -1.2 port | spine | ingress_flit[202] | u_spine.ingress_data[202]$_DFF_P_/D
   FAIL  hold at func FF: WNS -1.2 ps, 1 endpoints
   FAIL  hold at shift FF: WNS -1.2 ps, 1 endpoints
   FLAT TIMING FAIL
   shift simulation: PASS

``make targets`` passed (top SLVT 5.5%, channels at most 10.152 um, 214,915 placed cells in all), and ``make shift-sim`` passed on all 37 chains.
Flat timing met setup and hold in both modes at SS, and missed hold at FF by 1.2 ps on ``ingress_flit[202]`` in both modes.
Flat timing counts the input budgets from the mean over every register, which lay 5.9 ps before the spine's at FF here, because the tiles ended early.
That is the case that ``TOP_INPUT_HOLD_MARGIN`` was written for, so the input margin cannot go to zero while the columns end this far apart.
``make ir-maps`` passed (worst u_tile_4 VSS 2.273%, spine VSS 1.241%), and ``make four-state-netlists`` passed on the synthesized and final netlists.

Case e
------

Case e's detailed routing (4 threads) ended after 147 minutes with no violations.
On its extracted wires before the ECO the columns read +11.2, +10.4, -6.2 and -15.3 ps from level at SS (west to east), where its global route had read +5.2 to +7.9 ps, so the global-route levelling did not bring the routed columns together.
Its first ECO stopped on a delay-buffer name that the global route's levelling had already taken, and ran through at 5e990ba, which skips taken names.
That ECO lengthened the spine's chain by one buffer for the late west columns and gave the east columns three more, so the insertion rose again.
Sign-off was run for the slack and clock groups only (``--only slack,clocks``), in the same second checkout:

.. code-block:: text

   ECO: latest column 12.2 ps late, 1 delay buffers ahead of the spine, which now reaches its registers at 573.7 ps
   ECO: tile_clock_0_3 at 289.7 ps, 38.8 ps early, 2 delay buffers
   ECO: fast hold -0.8 ps before, 10.7 ps after
   OPEN  slack        29 of 30 items passed, 150 s
           fail setup/func/SS: -0.008115 ns (at least 0), tile4_desc_valid to u_tile_4/desc_valid; 8 of 13428 endpoints miss, by 0.03119 ns in all
   PASS  clocks       16 of 16 items passed, 798 s

Case e reads 579.2 ps of insertion at SS, hold +8.4 ps and the same miss on tile 4's descriptor inputs (-8.1 ps, 8 endpoints), with 2,509 hold buffers in all and at most 3 on an ``ingress_flit`` bit.
Its full sign-off and own checks were not run.

What this shows
---------------

* The hold-buffer target is met with room: 2,202 in all and at most 3 on an ``ingress_flit`` bit.
* Block power is 1.93 mW lower, all of it at the top level.
* The insertion is 33 ps shorter at SS, which is what the faster branch gave, since the tile's 245 ps is unchanged.
* The ECO's levelling of the tile columns is the weak step. Its buffers moved columns by 6 to 22 ps against the 24 ps it assumed, and the rerouted parent net moved column 0 by 12 ps the wrong way, so the columns ended 27 ps apart and the descriptor inputs of tile 4 miss by 10.7 ps.
  The routed columns were already 17 ps apart before the ECO, which neither estimate showed.
  The router gave the branch's two pair nets different layers: the west one (``tile_clock_1_0_net``, to columns 0 and 1) ran 66 um on M4 and 65 um on M6, and the east one (``tile_clock_1_1_net``) ran 131 um on M4, the same in cases d and e, while both estimates take every clock wire as M5.
* Next: a levelling step that measures again after its edits, the tile rebuilt with the shorter tree, and case e through its ECO and sign-off.

Integration
===========

zugspitze-MLU is one block per cluster, placed between the cluster router on its west side, the east router across the channel on its east side, and the scratchpads of the cluster's eight cores, which abut its north and south edges.
It is delivered as a routed block that holds eight copies of one hardened tile, so one tile LEF and one Liberty file per corner serve all eight instances.
The port behaviour is specified in the Interface note, and the design and its budgets in the Specification.
These notes cover what the chip needs to connect, clock, reset, test and power the block.


Outline and pins
----------------

The block is a 535.680 × 178.740 um rectangle, and each tile is 121.176 × 57.240 um.
Tiles 0 to 3 form the north row, west to east, and tiles 4 to 7 the south row, mirrored.
Tile T starts at x = 10.368 + 131.328 T (T - 4 in the south row), so the channels between tiles are 10.152 um.
The ``tileT_*`` ports of each tile sit on the die edge directly over that tile's own pins, so each core's scratchpad connects to the stretch of edge in front of its tile.
Budgets are counted from the mean clock arrival at the block's registers (see `Clocks`_).

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 10 20 12

   * - Edge
     - Ports
     - Pins
     - Layer
     - Where (um)
     - Budget
   * - north
     - ``tile0_*`` to ``tile3_*``
     - 3,032
     - M5
     - x = 11.2 to 524.7
     - 400 ps
   * - south
     - ``tile4_*`` to ``tile7_*``
     - 3,032
     - M5
     - x = 11.2 to 524.7
     - 400 ps
   * - west
     - ``ingress_valid``, ``ingress_flit``, ``ingress_credit``
     - 338
     - M4, M6
     - y = 67.9 to 110.4
     - 450 ps
   * - west
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - 73
     - M4, M6
     - y = 58.8 to 67.8
     - 5.0 ns on ``reg_clk``
   * - west
     - ``clk``, ``rst_n``
     - 2
     - M6, M4
     - y = 89.0 to 89.1
     - none
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 76
     - M4, M6
     - y = 110.5 to 119.9
     - 200 ps
   * - east
     - ``egress_valid``, ``egress_flit``, ``egress_credit``, split around the keep-out
     - 169 + 169
     - M4, M6
     - y = 63.9 to 76.3 and 102.4 to 114.8
     - 500 ps

Each tile's ports are grouped by bank, 86 pins for each of the eight banks (valid, address, data, busy) and 70 for the descriptor port, in 18 slots of about 6.7 um with an M5 strap pair between neighbouring slots.
Exact positions come from the block GDS and, for the tiles, from the tile LEF.

The keep-out is 24 × 24 um at x = 511.68 to 535.68, y = 77.37 to 101.37, centred on the east edge.
It is kept for the cluster's thermal diode and process monitor.
The block places no cells there, routes no signal on M1 to M7 over it and puts no bump over it.
The block's M8 and M9 power straps may cross it.
Only M8 and M9 carry block wiring above M7, and both carry power only.


Cluster router
--------------

The cluster router connects to ``ingress_valid``, ``ingress_flit`` and ``ingress_credit``, with 450 ps budgets in both directions.
It may present a flit only while it holds a credit, and a flit without a credit leaves the block's behaviour undefined.

* The credit loop is six cycles, and the router's share is four of them.
  A flit captured at edge n returns its credit at edge n+2, so ``ingress_credit`` is high in cycle n+3, and for full rate the router must present the flit that this credit pays for no later than cycle n+6.
* A router share of r cycles gives a loop of 2 + r and a rate of min(D, 2 + r) / (2 + r), so a router that takes five cycles still gives one flit per cycle at D = 7, and one that takes six gives 7/8.
* The router's credit count must be reset with the block's ``rst_n`` and start from zero at edge R+32, where R is the first edge at which the block samples ``rst_n`` high.
  From the edge that first samples ``rst_n`` low until edge R+32 the router must present no flit and ignore ``ingress_credit``, because the block may still return credits from before the reset for up to five cycles after it samples ``rst_n`` low.
  A router reset at once by a one-cycle ``rst_n`` would otherwise count two or more of those credits, and later hold more credits than the block has queue entries.
* The block returns D credits, one per cycle, once edge R+32 has passed, its own reset has ended and its map copy has arrived, so the first is high in cycle R+33 at the earliest.

Resetting the block alone while the router keeps its credits leaves the router with credits that the block no longer counts, so the two resets must not be separated.


East router
-----------

The east router receives ``egress_valid`` and ``egress_flit`` and returns ``egress_credit``, with 500 ps budgets, because it sits across the channel.
One credit is one replica, and the block sends nothing until it has been granted a credit.
How many credits the east router grants is its own choice (normally its buffer depth).

* The east router's receive port must be reset with the block's ``rst_n``.
  A core reset that left its credits in place would leave the two sides counting different credits (see R4 in the Design review).
* It must grant no credit before cycle R+32, where R is the first edge at which the block samples ``rst_n`` high.
  Earlier pulses are ignored and the credit is lost.
* An east router whose own two-flop synchronizer samples the same ``rst_n`` on ``clk`` meets this by waiting 32 cycles after its synchronizer output rises.
  That holds even when its synchronizer resolves the release one edge before the block's.

``egress_flit`` holds the last replica while ``egress_valid`` is low, and is zero after reset.


Scratchpad banks
----------------

Each tile drives the eight write ports of its core's scratchpad.
The banks abut the block edge, so every ``tileT_bank_*`` and ``tileT_desc_*`` port has a 400 ps budget in each direction.

* A write to bank b takes place at each edge at which ``bank_valid[b]`` is high and ``bank_busy[b]`` is low.
  ``bank_busy[b]`` is sampled at that same edge and must reach the pin within 400 ps of the clock.
* While ``bank_busy[b]`` is high, an offered word, its address and ``bank_valid[b]`` stay unchanged, and ``bank_valid[b]`` may rise while ``bank_busy[b]`` is high.
  A bank may hold busy for any number of cycles.
* ``bank_addr[12b+11:12b]`` is the word address within bank b, landing address [14:3].
  The bank is selected by landing address [2:0].
* ``bank_data[72b+71:72b]`` is the code word, with data in [63:0] and check bits in [71:64].
  The check bits are the Hsiao code defined in the Interface note (Scratchpad bank ports), so the scratchpad's decoder must use the same column order.

The descriptor port (``desc_valid``, ``desc_index``, ``desc_data``, ``desc_ready``) is written by the core.
``desc_ready`` is low during reset and in the first cycle after it, and is first high in cycle R+21 after a core reset.
A held ``desc_valid`` is taken once it rises.


Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk`` (100 MHz), asynchronous to ``clk``.
Every ``reg_*`` port has a budget of 5.0 ns, half the ``reg_clk`` period.
The requester holds ``reg_req`` and its fields until it sees ``reg_ack``, then lowers ``reg_req``, and starts the next request after ``reg_ack`` has fallen.

The map (``COORDT`` and ``ENABLE``) reaches the core domain as a copy.
After writing the map, software reads ``STATUS.PENDING`` until it is zero, and every flit presented after that read is decoded with the new map.
``ENABLE.EGRESS`` is zero after a register reset, so replicas are forwarded east only once software has set it.
A register reset alone in mid-traffic drops no flit already in the block.
Flits decoded after its copy use the reset map, so until software writes ``COORDT`` and ``ENABLE`` again, a flit for cores at other coordinates has no member, and no replica is sent.


Clocks
------

``clk`` (1.0 GHz) and ``reg_clk`` (100 MHz) enter on the west edge and are asynchronous to each other.
The block builds its own tree from the ``clk`` pin to its registers.
Each tile's tree has an insertion delay of about 150 to 250 ps, and the block's tree drives each tile clock pin earlier by that amount, so every register in the block sees the same mean arrival.
In run 21 the spine's registers see the edge at the ``clk`` pin 589.5 ps later at SS, 457.5 ps at TT and 381.4 ps at FF on average, and the tiles' registers arrive within 14 ps of that.
Every port budget is measured from that mean arrival, so the chip's tree should deliver the router's and the banks' clocks at the same time as the block's registers, using the latency that the hand-off SPEF and netlist give.
No path between ``clk`` and ``reg_clk`` needs timing from outside the block.
``reg_clk`` must run while the core domain leaves reset, because no ingress credit is granted until the map copy has crossed on it.


Resets
------

``rst_n`` and ``reg_rst_n`` are active low and may be asynchronous to their clocks.
Each is synchronized and stretched inside the block to at least 16 cycles of its clock, and the minimum raw width is given in the Interface note.

* ``rst_n`` resets the whole core domain and loses every flit in flight, so the cluster router's credit count and the east router's receive port must be reset with it.
* ``reg_rst_n`` resets only the registers and the register port, and traffic continues.
* With ``test_mode`` high the synchronizers are bypassed and the raw resets act directly.


Scan
----

The block has 37 scan chains, shifted at 10 ns on every clock with ``scan_en`` and ``test_mode`` high.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Chains
   * - ``scan_in[4T+3:4T]``, ``scan_out[4T+3:4T]``
     - ``clk``
     - the four chains of tile T
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - ``clk``
     - the spine's four chains
   * - ``scan_in[36]``, ``scan_out[36]``
     - ``reg_clk``
     - the register port's chain

Every tile chain holds 1,416 flops, the spine's four hold about 1,300 each and the ``reg_clk`` chain 139, so the tile chains set the load.
A pattern load takes 1,416 shift cycles, 14.16 us at 100 MHz, and all 37 chains shift together.

The scan flops have only an inverted output, so a chain may invert what it shifts.
The order and inversion of each chain are listed in ``build/handoff/mlu_scan_chains.order`` (spine and register chains) and ``mlu_tile_scan_chains.order`` (the tile's four), which pattern generation must read.
``scan_en`` high opens every clock gate.
Only the functional and shift modes are timed.
Capture cycles (``test_mode`` high, ``scan_en`` low) should therefore be applied at the 10 ns shift period, and the raw reset paths that ``test_mode`` selects have no timing of their own in capture.
In functional operation ``scan_en`` and ``test_mode`` must be held low.


Power
-----

Supply enters at bumps on a 50 um staggered array over the block, with VDD and VSS alternating and none over the keep-out.
The bump assignment (``build/handoff/mlu_bumps.csv``) lists each bump's name, net and centre in um from the block's south-west corner.
The grid is described in the Power grid note, and ``build/handoff/mlu_grid.csv`` and ``mlu_grid_vias.csv`` list the built straps by layer, net, direction, width and pitch, and the vias by layer pair.

* Each tile owns its grid through M6, and its power pins are its M6 straps.
* The top owns M7 vertical, M8 horizontal and M9 vertical, and lands M7 on every tile's M6 straps.
* M9 straps sit under each bump, and the chip's bump connection lands on them.

The IR-drop limit is 3% per rail at 1.25 times peak power, which is 2.4% at the workload's power.
The block splits it as 0.6% in the tiles and 1.8% in the top grid, measured from the bumps down.
Drop in the package and above the bumps is outside this budget and must be allowed for by the chip.


Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``.
Each is built from the final database of its level (``TOP_OUT``, ``TILE_OUT``) or from the sign-off run that read that database (``HANDOFF_TOP_SIGNOFF``, ``HANDOFF_TILE_SIGNOFF``, by default ``build/signoff/mlu`` and ``build/signoff/mlu_tile``).
The targets name each level's files by their own path, so they never rebuild a level, and none of the views is kept in the repository.
The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), as in the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - File
     - Contents
     - Made by
   * - ``mlu.gds``
     - block layout with the eight tiles merged in
     - the top flow's ``6_final.gds``, copied
   * - ``mlu.lef``
     - block abstract
     - ``flow/mlu/views.tcl`` on the final database, in the SS session
   * - ``mlu_SS.lib``, ``mlu_TT.lib``, ``mlu_FF.lib``
     - block timing models (library ``mlu_SS`` and so on)
     - ``flow/mlu/views.tcl``, one session for each corner, with the sign-off extraction, then folded (``scripts/models.mk``)
   * - ``mlu.v``
     - block netlist with scan, tiles as ``mlu_tile`` instances
     - the top's sign-off run (``layout/final.v``)
   * - ``mlu_SS.spef``, ``mlu_TT.spef``, ``mlu_FF.spef``
     - block parasitics
     - the top's sign-off run (``parasitics/``), copied
   * - ``mlu_func_SS.sdc`` to ``mlu_shift_FF.sdc``
     - block constraints for each mode and corner
     - ``scripts/handoff_sdc.tcl`` from ``constraints/mlu_func.sdc`` and ``constraints/mlu_shift.sdc``
   * - ``mlu_tile.gds``
     - tile layout
     - the tile flow's ``6_final.gds``, copied
   * - ``mlu_tile.lef``
     - tile abstract
     - ``flow/mlu_tile/views.tcl``, copied unchanged from the tile's ``views/``
   * - ``mlu_tile_SS.lib``, ``mlu_tile_TT.lib``, ``mlu_tile_FF.lib``
     - tile timing models (libraries ``mlu_tile_slow``, ``mlu_tile_typical``, ``mlu_tile_fast``)
     - the tile's views folded over the routed tile (``models/`` of the tile's build), copied
   * - ``mlu_tile.v``, ``mlu_tile_SS.spef`` to ``mlu_tile_FF.spef``
     - tile netlist and parasitics
     - the tile's sign-off run, copied
   * - ``mlu_bumps.csv``, ``mlu_bumps.txt``
     - bump assignment and its summary
     - ``flow/mlu/bumps.py plan``, copied
   * - ``mlu_grid.csv``, ``mlu_grid_vias.csv``
     - supply straps by layer, net, direction, width and pitch, and vias by layer pair
     - ``flow/mlu/bumps.py describe`` on the final database
   * - ``mlu_scan_chains.json``, ``.order``; ``mlu_tile_scan_chains.json``, ``.order``
     - the scan chains of the spine and of the tile, with order and inversion
     - the scan scripts of each level, copied
   * - ``SHA256SUMS``
     - checksums of the files above
     - ``make handoff``

To rebuild, run ``make handoff`` after both levels and both sign-off runs.
``make handoff-check`` reads every view back, ``make handoff-check-bad`` shows that the read-back refuses a damaged copy, and ``make handoff-ports`` compares the models of both levels with the routed levels.

Layout and abstracts
~~~~~~~~~~~~~~~~~~~~

The block GDS holds the tile's layout under the cell ``mlu_tile``, and the read-back finds it equal to ``mlu_tile.gds`` in every cell.
Each library cell that the spine and the tile both use holds its shapes twice in ``mlu.gds``, because the flow streams the kit's cells once for the top and again inside the tile's layout.
The geometry is the same.

The block abstract is written for the chip's router:

* Signal pins are where the block placed them (see Outline and pins).
* M1 to M7 are obstructed over the whole block except the keep-out, which stays open for the thermal diode and the process monitor.
* M8 is obstructed over the whole block, keep-out included, because it carries the block's horizontal supply straps.
* The 84 M9 straps are the ``VDD`` and ``VSS`` pins, each at its full length, and the bumps land on them.
  The read-back checks that each bump pad covers four straps of its own net and none of the other.
* Between the M9 straps the block has no wiring.

The tile abstract is the one the top was built with.
It obstructs M1 to M6 over the whole tile, and its supply pins are its M6 straps.
Every signal input of the tile's timing models carries a transition limit of 150 ps, because their setup and hold figures are taken at a sharp edge.

Timing models
~~~~~~~~~~~~~

Each model is made in two steps, one session for each corner.
OpenSTA's ``write_timing_model`` first writes a raw model from the routed netlist, with the sign-off parasitics of its corner and the constraints that both modes share (``constraints/mlu.sdc``, or ``constraints/mlu_tile.sdc`` for the tile).
The clocks are propagated, so the arcs contain the level's own tree, and the ports have no drivers, because the writer would count a driver into every arc.
The writer sets the derates aside while it writes, and it gives each output a single clock-to-output arc from the latest path, which a timer then also uses for hold.
On run 21 the raw block model was up to 52.8 ps optimistic at SS, and the raw tile model up to 38.5 ps.

The raw model is then folded (``scripts/models.mk``):

* The routed level and the raw model, in a one-instance netlist, are timed port by port under the same shared constraints, with their drivers, loads and 5% derates.
  Both count every port delay from the clock port.
* Each setup and hold arc is moved by the difference in slack at its port, for each transition, so the check arcs carry the level's derates.
* Each clock-to-output arc is moved so that, under a 5% late derate, it gives the level's latest arrival.
  A second arc, marked ``sdf_cond : "early"``, gives the earliest arrival under a 5% early derate.
  A timer takes the larger of the two arcs for setup and the smaller for hold.
  The mark keeps the arcs apart, because OpenSTA keeps only the first of two arcs that differ in nothing but their values.
* ``scan_en`` and ``test_mode`` reach registers of both clocks, so their arcs are folded clock by clock.

The chip applies the models as follows:

* The model is read as the cell ``mlu`` (or ``mlu_tile``) at each corner, under the chip's own constraints.
  The block's SDC files state the budgets that the block was signed off to and are not needed to time the chip.
* Every arc counts from the clock at the model's ``clk`` pin (``reg_clk`` for the register port), that is, from the chip's clock arrival at the block's port.
  The block's own tree is inside the arcs, and the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` give its insertion delay to the chip's tree builder.
* The chip's ``-cell_delay`` derates act on the clock-to-output arcs, as on any cell.
  The arcs assume derates of 0.95 and 1.05, so a chip that derates its cells differently should derate the model instance by 0.95 and 1.05 all the same.
* No ``-cell_check`` derate may act on the model, because its setup and hold arcs already carry the level's derates.
* The setup and hold arcs are scalars, folded with ``clk`` driven by ``BUFx4_ASAP7_75t_R`` and the inputs by the drivers that the level's constraints name.
  A slower clock edge at the pin lengthens the level's tree, which the model does not follow (see the sensitivity below).

``VDD`` and ``VSS`` appear in every model as inputs without arcs, as the writer gives them.

Constraints
~~~~~~~~~~~

The SDC of each mode and corner is the mode's file as sign-off reads it, written back out by OpenSTA.
Each port delay refers to the clock pin of the register nearest the tree's mean arrival at that corner, so the six files differ in that register.
Times are in ps, the kit's unit, and the files hold no ``set_units`` line.
The reason for every exception is given in ``constraints/mlu.sdc``.

Parasitics and netlists
~~~~~~~~~~~~~~~~~~~~~~~

The parasitics are the sign-off extraction of each level.
The kit has one set of extraction rules, so the three corner files of a level are the same.
A netlist goes out only if the sign-off run's netlist equals the flow's, which shows that the run read this database.
The tile's SPEF uses ``|`` as its divider, because its escaped net names contain ``/``.
For flat timing of the chip, link ``mlu.v`` with ``mlu_tile.v``, read ``mlu_SS.spef`` and then ``mlu_tile_SS.spef`` on each tile instance (``read_spef -path u_tile_0``).

Read-back and port comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads the LEF, Liberty, netlist, SPEF and SDC in OpenROAD, one session for each level, corner and block mode, and the GDS in KLayout.
A session fails on a missing or empty view, a file that does not parse, pins that differ between the LEF, the Liberty and the netlist, a driver with a load and no parasitics, and any warning in its log.
With the SDC read, it reports the worst slack.
These sessions read the kit's sequential libraries without the ICG condition that leaves gated registers untimed in shift mode, as sign-off does.

``make handoff-ports`` times each routed level and its folded model (in a one-instance netlist) under the same mode constraints at SS, TT and FF, the level with its sign-off parasitics, and writes ``mlu_ports.txt`` and ``mlu_tile_ports.txt``.
It fails on any port where a model reads more than 2 ps better than its level, or where only the level times the port, and it lists every port where a model is more than 15 ps pessimistic.
``make handoff-ports-bad`` shows that the comparison refuses a tile model with one setup arc of ``land_valid`` lowered by 10 ps.
The fold makes each arc equal to the level under the shared constraints, so the comparison mainly shows what the modes change and that the fold took.
On run 21's databases (run 22) the figures were these, with each port counted at its most optimistic transition:

=================  ===========================  ===========================
Level              Most optimistic port         Most pessimistic port
=================  ===========================  ===========================
tile, every case   +0.0 ps                      -0.0 ps
block, shift       +0.0 ps                      -0.0 ps
block, func        +0.0 ps                      -307.2 ps (``reg_rst_n``, SS)
=================  ===========================  ===========================

Only the raw resets are more than 15 ps pessimistic, in functional mode at every corner (``reg_rst_n`` by 307.2, 227.1 and 178.4 ps and ``rst_n`` by 228.5, 193.8 and 175.9 ps at SS, TT and FF).
Their bound of one core period covers the test-mode path to every register's reset, which the shared constraints leave timed, while in functional mode ``test_mode`` is 0 and a raw reset reaches only its synchronizer.
The tile's ``test_mode`` is timed in the model only, because both modes hold it constant.

``make handoff-ports-edge`` repeats the functional comparison at SS with ``clk`` driven by ``BUFx2_ASAP7_75t_R``, a slower edge than the constraints name, and reports without the bound.
On run 22 the tile model then read up to 4.7 ps optimistic (686 ports beyond 2 ps, setup and hold alike) and the block model up to 1.2 ps.
The tile's figure matters at the top, whose tile branch delivers a slower edge than the tile's own constraints assume (see the README, Open items).

The folder ``check/`` under ``build/handoff/`` holds the logs and working files of these targets and is not part of the hand-off.

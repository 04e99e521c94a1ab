Specification
=============

zugspitze-MLU is the multicast receive-and-land block of one cluster of eight cores.
It takes one 336-bit flit per cycle from the cluster router, finds which of the cluster's cores are members, writes the 256-bit payload into the scratchpad of each member core and forwards a replica east with the local cores removed from its route.
We build it in ASAP7 at 1.0 GHz as eight copies of one hardened tile (``mlu_tile``, instances ``u_tile_0`` to ``u_tile_7``) and a flat spine (``mlu_spine``) inside the top level ``mlu``.
The spine receives, decodes, queues and dispatches flits and returns credits.
Each tile buffers the flits sent to it, computes landing addresses from its descriptor table, adds SEC-DED check bits and writes the words into its core's eight scratchpad banks.

Port behaviour, the register map and the flit and descriptor formats are given in the Interface note and are not repeated here.
All figures below are planned estimates.
Cell counts, flop counts and the tile outline are set again at the first synthesis.


Data flow and pipeline
----------------------

Data flows west to east through the spine band and then north or south into the tiles.
Edges are counted from the one that captures a flit at ingress (E0).
Each row names the registers loaded at that edge and the work done in the cycle before it.

====  ================  =============================  ==============================
Edge  Where             Loaded at the edge             Work in the cycle before
====  ================  =============================  ==============================
E0    spine, west       ingress register               flit on the ingress pins
E1    spine             ingress queue entry, and the   membership (bitmask or rectangle, ANDed with the tile enables) and route rewrite
                        head copy when the queue is
                        empty
E2    spine             quadrant dispatch registers,   head advance decision, fan-out along the band from the head copy
                        egress register,
                        ``ingress_credit``, slot and
                        egress counters
E3    tile, inner edge  landing-buffer entry           ``land_valid`` and ``land_data`` on the spine-to-tile wires
E4    tile              address stage, cursor,         entry read, descriptor and cursor read, four addresses (cursor plus k times stride, k = 0..3), bank select, conflict mask
                        ``land_free``, head
                        descriptor select
E5    tile              word stage                     Hsiao (72,64) check bits for the four words
E6    tile, outer edge  bank output registers          crossbar, words issued to free banks in word order
====  ================  =============================  ==============================

A flit captured at E0 offers its words at the bank ports in the cycle after E6, seven cycles after it was presented.
The limit is ten cycles.
The three spare cycles may be spent only inside the tile after E4, because both credit loops run through E0 to E4.

The head advances when every member tile has a free slot and, if the flit sends a replica, an egress credit is held.
The rectangle membership and the route rewrite stay in the single cycle before E1.
The rewrite clears the bits of all eight local cores whatever their enables, so a replica never comes back for a disabled tile.

Router credit loop
~~~~~~~~~~~~~~~~~~

The queue holds D flits, where D is ``LANDING_DEPTH`` in ``rtl/mlu_pkg.sv``.
The loop is fixed at six cycles.

* The flit is captured at edge n (E0).
* It leaves the queue at edge n+2 (E2), where the credit register is loaded, so ``ingress_credit`` is high in cycle n+3.
* The router takes four cycles, edges n+3 to n+6, and the next flit on that credit is captured at n+6.

The block's share is two cycles and may not grow.
With a loop of L = 6 the sustained rate is min(D, 6)/6 flits per cycle, so D = 7 gives one flit per cycle, or 256 Gb/s of payload at 1 GHz.
``ingress_credit`` comes from a counter of owed credits (0 to D, three bits at D = 7).
It is loaded with D once reset has ended and the map copy has arrived, counts up on each head advance and down on each pulse, and a pulse leaves in each cycle in which it is not zero.
A one-bit credit register would drop the first flit's credit when it falls due while the initial D are still leaving.

Tile slot loop
~~~~~~~~~~~~~~

The spine keeps one slot counter per tile, set to D by reset.

=========  ==============================================
Edge       Event
=========  ==============================================
t (E2)     dispatch register loaded, counter decremented
t+1 (E3)   landing entry written
t+2 (E4)   entry read into the address stage, ``land_free`` register set
t+3 (E5)   spine captures ``land_free``
t+4 (E6)   counter incremented
t+5 (E7)   a head advance can use the slot
=========  ==============================================

The loop is five cycles with no bypass into the all-member check.
A stream to one tile runs at min(D, 5)/5, so full rate needs D of 5 or more, and D = 7 leaves two spare slots to absorb a short stall at a tile.

The egress counter is zero after reset, counts ``egress_credit`` pulses from edge R+32 (R as in the Interface note) and is spent by each replica.
A replica is sent only when the rewritten bitmask is not zero and the egress is enabled.
A flit with no member and no replica is consumed and its credit is returned.

No pipelining in the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine's wires must close in one cycle each, and no stage can be added to absorb them.

* A stage between E0 and E2 makes the block's share three cycles and the router loop seven, above the fixed six.
* A stage on the dispatch path, the ``land_*`` wires or the ``land_free`` return makes the slot loop six cycles. D = 7 would then keep one spare slot, and D = 5 (still accepted) would drop a single-tile stream to 5/6.
* Each stage on the 272-bit dispatch would cost 1,088 flops in the spine, or 2,176 at the tile inputs.

The floorplan therefore places the queue and the dispatch registers to keep these wires short, and the budget for the longest one is derived under `Timing budgets`_.


Units
-----

One module per file in ``rtl/``.
Flops are listed with the unit that loads them, at D = 6.

============================  ======  =====  ==========================================
File                          Level   Flops  Work
============================  ======  =====  ==========================================
``mlu.sv``                    top     0      spine and the eight tiles, wiring only
``mlu_spine.sv``              spine   1,450  ingress register, four quadrant dispatch registers (272 bits and two ``land_valid`` each), registered tile resets
``mlu_route_decode.sv``       spine   0      membership and route rewrite
``mlu_ingress_queue.sv``      spine   2,420  D entries of 345 bits (flit, member bits, replica flag), head copy of 336 bits, head and tail
``mlu_slot_credit.sv``        spine   40     slot counters, ``land_free`` capture, owed ingress credits, head advance decision
``mlu_egress.sv``             spine   345    egress register, egress credit counter, R+32 start counter
``mlu_register_port.sv``      spine   225    register file and handshake on ``reg_clk`` (160), shadow map on ``clk`` (65)
``mlu_tile.sv``               tile    700    address stage (E4) and word stage (E5), ready chain
``mlu_landing_buffer.sv``     tile    1,670  D entries of 272 bits, one-hot pointers, decoded head descriptor select, ``land_free``
``mlu_descriptor_table.sv``   tile    1,790  16 descriptors of 64 bits, 16 cursors of 48 bits (row start, word address, flit and row counts, last-flit and last-row flags), ``desc_ready``
``mlu_address_generator.sv``  tile    0      four addresses, same-bank pairs, next cursor
``mlu_secded_encode.sv``      tile    0      Hsiao (72,64) check bits of one word, four instances
``mlu_bank_crossbar.sv``      tile    1,360  word issue in word order, eight bank registers of 85 bits, each with an 85-bit skid entry
``mlu_clock_gate.sv``         both    0      ICGx1_ASAP7_75t_R, test enable on ``scan_en``
``mlu_synchronizer.sv``       spine   2      two flops, per instance
``mlu_reset_sync.sv``         spine   7      synchronizer and 16-cycle stretch, bypassed by ``test_mode``, per instance
============================  ======  =====  ==========================================

The cursor keeps the running word address beside the row start, so the address stage adds k times stride (0, s, 2s, 3s) instead of multiplying by the flit number.
Each bank register has a one-entry skid register behind it, and a bank takes a new word only while its skid entry is empty.
That condition comes from a register, so ``bank_busy`` holds the word in its bank register but never reaches the word stage in the same cycle.
The hardest unit is the tile datapath from E4 to E6 with its bank-busy stalls, and it is written first.


Sizes
-----

The planned totals are about 5,520 flops per tile, 3,980 ``clk`` flops and 160 ``reg_clk`` flops in the spine, so about 48,300 in the block.
The planned cell counts were 26,000 per tile and 15,000 for the spine, 223,000 in all.
At D = 7 the placed counts are 24,403 per tile and 28,183 at the top (run 20), 223,407 in all, 0.2% over the estimate.
The top's count grew from 20,686 in run 12 with the head copy (336 flops and its multiplexer) and with hold repair, which took 10,249 hold buffers in run 20 (8,853 after the tree, 269 after global route and 1,127 in the ECO).
We take these as the planned sizes from now on.
The estimates were made before the first synthesis, and we have not broken the differences down by unit.
The top's count holds the spine's logic (13,262 cells at synthesis in run 20, with the one-hot shadow map of about 530 flops kept for E1 timing) and everything that placement, the clock tree and repair add at the top: the tile clock branch, the scan enable buffers, and buffers on the 272-bit dispatch wires and the ports.

Landing depth
~~~~~~~~~~~~~

D sets both the tile landing buffer and the spine queue, and it moves size most.
One step of D costs 8 × 272 + 345 = 2,521 flops, about 5.2% of the block's flops.
The rate is min(D, 6)/6, so D = 6 is the smallest depth at full rate.
The slot loop needs 5 or more, so D = 6 keeps one spare slot per tile and D = 7 keeps two.
The requirements set D from the cell count at synthesis, within 4 to 7, to come nearest the estimated size.

The first synthesis at D = 6 gave 19,522 tile cells with 5,401 flops, and the routed tile held 22,253 cells (runs 1 and 2).
The spine synthesized to 11,695 cells with 4,661 flops (run 3); its shadow map is kept as one-hot core positions, which costs about 530 flops against a decode in E1 and keeps E1 shallow.
The placed block held 205,786 cells at D = 6 (8 × 23,303 in the tile and 19,362 at the top, runs 6 and 8), against the estimate of about 223,000.
D = 7 comes nearer and lies inside the accepted range, so we set ``LANDING_DEPTH = 7``.
The extra entry is the specified sizing parameter and not logic added to reach a size: it gives every tile a second spare slot against bank-busy stalls at the same rate of one flit per cycle.
At D = 7 the tile synthesized to 20,102 cells with 5,664 flops.

Tile outline
~~~~~~~~~~~~

The outline follows from the cell area at the final utilization of 56%.
We take the SDFHx1 scan flop (0.3645 um²) for every flop after the scan swap, ICGx1 (0.262 um²) for about 56 clock gates, and 0.10 um² for an average logic cell, which lies between NAND2x1 and AO22x1 in the kit's Liberty.

* 5,520 × 0.3645 + 56 × 0.262 + 20,424 × 0.10 = 4,070 um² at synthesis
* with 10% allowed for timing repair, hold buffers and the clock tree, 4,070 × 1.10 / 0.56 = 7,990 um² of core
* at the tile's 120:64 aspect that is 122.4 × 65.3 um, while the planned 120 × 64 um (7,680 um²) holds the estimate if the later growth stays under 5.7%

The outer-edge pins set a floor of 120.1 um on the core width (see `Pin edges`_), so a smaller area shortens the tile rather than narrowing it.
For tiles of w × h the block is 4w + 50 by 2h + 49 um, which is 530 × 177 um at 120 × 64 um.
The floorplan script sets w and h from the synthesized netlist with the same allowance, aspect and pin floor, so the outline and the 3:1 aspect are set again at the first synthesis.
At the first synthesis this gave a tile of 121.176 × 55.620 um (run 1), shorter than planned because the cell area came out lower.
At D = 7 it gives 121.176 × 57.240 um (run 11), and the top keeps the 3:1 aspect with a spine band of 62.26 um: the block is 535.680 × 178.740 um, 95,748 um², within the outline goal of 98,500 um².


Floorplan
---------

The block is 535.680 × 178.740 um (3.00:1), as ``flow/mlu/floorplan.py`` derives it from the tile's outline (121.176 × 57.240 um at D = 7).
Coordinates are in um from the south-west corner.

.. list-table::
   :header-rows: 1

   * - Region
     - x
     - y
   * - tile T = 0 to 3, north row, R0, outer edge north
     - 10.368 + 131.328T, 121.176 wide
     - 120.500 to 177.740
   * - tile T = 4 to 7, south row, MX, outer edge south
     - 10.368 + 131.328(T - 4), 121.176 wide
     - 1.000 to 58.240
   * - spine band
     - 0 to 535.680
     - 58.240 to 120.500
   * - keep-out
     - 511.680 to 535.680
     - 77.370 to 101.370

Widths add up as 10.368 + 4 × 121.176 + 3 × 10.152 + 10.152 = 535.680, and heights as 2 × (1 + 57.240) + 62.260 = 178.740.
The channels between tiles are 10.152 um (12 at most) and hold no cells.
The west and east margins of about 10 um carry top-level wiring to the pins.
Each tile's outer edge is 1 um inside the die, so the top reaches the tile pins with short stubs.
One tile LEF serves both rows, with the outer edge as its north side.

The spine is placed west to east along the data flow:

* register port, reset synchronizers and the ingress register at the west end, beside their pins
* route decode and the ingress queue over column 1 (x about 150 to 250), so the E1 wires stay under 200 um
* one dispatch register per pair of facing tiles, at the column centres x = 70, 200, 330 and 460
* the egress register at x about 480 to 500, west of the keep-out

Pin edges
~~~~~~~~~

Horizontal edges take pins on vertical layers and vertical edges on horizontal layers.

=================  =====================================  =========  =======  =========================
Edge               Ports                                  Pins       Layer    Room used
=================  =====================================  =========  =======  =========================
tile outer edge    ``bank_*``, ``desc_*``                 758        M5 (M3)  18 slots of 6.67 um
tile inner edge    ``land_*``, ``clk``, ``rst_n``, test   286        M5       spread over the 18 slots
block north/south  ``tileT_*`` of four tiles              3,032      M5 (M3)  over the tile pins
block west         ingress                                338        M4       32.4 of 47 um band
block west         register, clocks, resets, test         151        M6       19.3 of 47 um band
block east         egress, split around the keep-out      169 + 169  M4, M6   11.5 um each side
=================  =====================================  =========  =======  =========================

Tile pins sit on every third M5 track (0.144 um), so a pin's via and stub never block its neighbour's.
The outer pins form 18 slots, two per bank of 43 pins each (valid, 12 address, 72 data and busy) and two of 35 for the descriptor port in the middle.
A slot holds 43 × 3 = 129 tracks of pins and one VDD and VSS pair of M5 straps (two 0.12 um straps 0.072 um apart, with 0.072 um clearance each side), 10 more tracks, so 139 tracks or 6.67 um.
Eighteen slots need 120.1 um, so the outer edge, not the cell area, sets the tile's minimum width.
The pins take 758 / 120 = 6.3 per um against 20.8 M5 tracks per um (48 nm pitch), 30% of the tracks.
M3 (36 nm pitch) is used only where a slot must be narrower than that.

The inner edge carries the 272 ``land_data`` pins in bit order across all 18 slots.
``clk``, ``rst_n``, ``land_valid``, ``land_free``, ``scan_en`` and ``test_mode`` sit in the two middle slots, and each chain's scan pins sit in the quarter where its flops lie.

Block pins sit on every second track of M4 (0.096 um) or M6 (0.128 um).
Each side of the keep-out offers 119 M4 and 89 M6 places for 169 egress pins.
If the pin placer needs more room, the egress pins continue along the east edge beside tiles 3 and 7, where the east margin carries their wires.

Spine band tracks
~~~~~~~~~~~~~~~~~

The plan's 47 um band held 979 M4 tracks and 734 M6 tracks, 1,713 horizontal tracks in all, and the figures below are worked at that size.
The built band (62.26 um at D = 7) holds 1,297 M4 and 972 M6 tracks, so every share below is about three quarters of the figure given.
If the band's M6 straps follow the tile's (a 0.672 um pair every 5.4 um), they take about 14% of the M6 tracks, which leaves 1,611 horizontal tracks.
The bound in which four separate 272-bit dispatch buses and the 336-bit egress bus run side by side over the full width needs 4 × 272 + 336 = 1,424 tracks (88%).
With the queue over column 1 the busiest cross-section lies just east of it and carries two dispatch buses and the egress bus, 880 tracks (55%).
West of the queue the ingress bus and one dispatch bus take 608 (38%).
The spine's cells need about 2,550 um² in 24,300 um² of band, so the band is sized by its tracks and by the tile rows, not by the spine's logic.

Layers
~~~~~~

Tiles route M1 to M6. The spine routes M1 to M7, with M7 used for signals only inside the band.
M8 and M9 carry power only.
The keep-out holds the cluster's thermal diode and process monitor and takes no cells, no signal routing on M1 to M7 and no bump, while M8 and M9 straps may cross it.


Clocks
------

``clk`` enters on the west edge inside the band.
The top tree runs a trunk along the band's centre line and feeds the spine registers and the eight tile clock pins, each at the middle of the tile's inner edge.
Each tile has its own tree with an insertion delay of about 150 to 250 ps.
The tile's view script writes the mean arrival of the tile's registers behind its clock pin beside each timing view (``mlu_tile_<corner>.arrival``), and the top drives each tile clock pin earlier by that delay, so spine and tile registers see the same mean arrival.
Every port budget at both levels is measured from that mean arrival.

The tile pins get a balanced branch of their own, built by ``flow/mlu/post_cts.tcl``, and delay buffers at the earlier root bring the branch and the spine's tree level.
In the spine the tree builder would otherwise put the clock gates on one tree and the ungated registers on a second, levelled by a chain of delay buffers against a long trunk, so that the two sides drift apart with the wire model (run 13).
The ungated registers are therefore put behind buffers of their own (``clk_ungated_root_<n>``), one for each group of registers no wider than 40 um, at the group's centroid, and the builder makes one tree over the gates and those buffers.
A single buffer over all of them left leaf nets up to 86 um long and 82 ps of clock slew at TT (run 18).

Landing entries, descriptors, cursors, pipeline stages, bank registers, queue entries, dispatch registers and the egress register are each behind an ``mlu_clock_gate``.
Its enable is ORed with the local reset and its SE input is ``scan_en``.
We expect about 56 gates per tile and 15 in the spine.

``reg_clk`` (10 ns) is asynchronous to ``clk`` and drives only the register port's flops at the west end of the band.
Two things cross between the domains, each through ``mlu_synchronizer``: the request for a copy of the map (``clk`` to ``reg_clk``), and the four-phase copy handshake itself.
The copy data come from a snapshot register on ``reg_clk`` that is loaded only when no copy is in flight and is not cleared by ``reg_rst_n``.
The core domain therefore always loads a whole map, old or new, even when a register reset cuts a copy short.
The snapshot is stable for at least the two synchronizer cycles before the shadow loads it, so its paths are bounded by a one-period maximum delay on ``clk`` (datapath only), with that reason written beside the constraint.

Shift runs every clock at 10 ns.
Chains never mix ``clk`` and ``reg_clk`` flops, so shift timing needs no relation between the two clocks.


Clock plan for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

This plan is under study and is not the built design, which keeps the plan above (``TOP_CLOCK_PLAN = split``).
In run 21 the spine's registers see about 580 ps of insertion at SS, of which 185 ps are the delay buffers in series at the spine's root that level it against the tile branch.
The tile pins are clocked at about 334 ps and the tile's own tree adds 245 ps.
A path between two registers pays the 5% derates on the part of both clock paths that it does not share, about 0.05 × (launch + capture) of unshared insertion, and a port path pays them on the whole tree, because its budget counts from a register's clock with no shared part.

The plan keeps the tile branch but hangs it on the spine's tree, so that a path between a tile and the spine shares the clock down to the tap.

* The branch taps ``clknet_0_clk``, where the tree builder's tree first splits, about 135 ps after the port at SS (``TOP_CLOCK_PLAN = tap``).
  The port's repeaters and the tree's root buffer are then common to every path between a tile and the spine.
* The branch is the balanced tree of release 1.0 built from BUFx16f (``TOP_TILE_CLOCK_CELL``), whose delay at SS into the branch's 25 to 50 fF is 8 to 10 ps less than a BUFx12's, and its top buffer hangs on the tap's net with no root buffer of its own (``TOP_TILE_CLOCK_ROOT = 0``).
  The branch from the tap takes about 162 ps against 213 ps for release 1.0's branch.
* The levelled insertion is the tile pins' arrival plus the tile's 245 ps, whichever side is shortened (design review, C1).
  The spine's tree from the tap takes about 283 ps, so the spine still gets delay buffers below the tap, which all its registers share.
* The tree step levels at SS on the placement estimate, and the global route levels the columns again on its own estimate (``TOP_GRT_BALANCE = 1``), because the placement estimate read the tile pins 18 ps later against the spine than the global route did in run 25, and the global route's estimate read run 21's routed level within 4 ps.
* The tile's shorter tree is the next step, since each 10 ps taken out of it takes 10 ps off the insertion.
* The clock gates, the RTL and every budget stay as they are.

=====================================  ======================  ===============  ======================
Path class                             Shared clock path       Cost SS, run 21  Cost SS, run 25 (tree)
=====================================  ======================  ===============  ======================
spine to tile, tile to spine           down to the tap         about 58 ps      about 41 ps
spine to spine                         down to the tree's      about 18 to      as in run 21, since
                                       halves                  25 ps            the tree below the
                                                                                delay buffers is the
                                                                                builder's as before
port to register, register to port     none                    about 58 ps      about 54 ps
=====================================  ======================  ===============  ======================

The figures for run 25 take the tree step's 543 ps of insertion and the tap at 135 ps, so a path between a tile and the spine pays 0.05 × 2 × (543 − 135) ps.
At FF they are about 0.6 times as large.

The clock plan alone cannot bring the hold buffers under 5,000 (design review, C6), so the plan also changes what the hold repair works on.

* In run 21's tree step 4,824 of the 8,853 hold buffers end on a flop's scan input, mostly between the queue entries, because the chains are stitched by location across flops of seven separately gated entries.
  The chains are therefore stitched one clock gate's flops at a time along the same walk (``TOP_SCAN_ORDER = clock``), which left 248 such buffers in run 24 with the chains' lengths unchanged.
* The tree step's hold repair may use the kit's HB delay cells, which the platform bars with every ``*xp*`` cell (``TOP_HOLD_CELLS``, and ``ECO_HOLD_CELLS`` for the routed ECO).
  HB4xp67 gives 35 to 42 ps at FF for the area of a BUFx4, about 2.5 times a BUFx2's delay, so each ``ingress_flit`` bit needs about two cells where it needed 8.6 buffers.
  They are freed for the hold repair alone, after setup, so that no other repair buffers a net with them.
* The hold margin of 20 ps on the tile clock pins (``TOP_TILE_HOLD_MARGIN``) is set to zero, since the routed ECO repairs hold on the extracted wires.
  The input margin (``TOP_INPUT_HOLD_MARGIN``) stands in for flat timing, which counts the input budgets from the mean over every register.
  With it at zero, run 25's tiles ended early, that mean lay 5.9 ps before the spine's at FF, and flat timing missed hold by 1.2 ps on one ``ingress_flit`` input, so the margin stays until the columns end level.

In run 25 the routed tile columns came out 17 ps apart, which neither estimate showed, and the ECO's levelling in 24 ps steps left them 27 ps apart, so the plan is not yet closed.

A first attempt (run 23) put the spine's gates behind one root buffer for each column and let the tree builder make the trunk over the four roots.
The builder levelled the columns against the deepest one, column 0 with the ingress queue, and the spine's registers came out at 770 to 854 ps at SS before any levelling, so the attempt was stopped at the tree step.
Tapping the builder's own tree with release 1.0's branch (run 24) kept the insertion at 587 ps, because the branch from the tap was as slow as from the port.

Reset
-----

Every reset is synchronous inside the design.
A raw reset enters an ``mlu_reset_sync`` on its own clock, a two-flop synchronizer followed by a stretch that keeps the output asserted for at least 16 cycles after the synchronizer releases.
``test_mode`` bypasses it, so test patterns drive the raw resets directly.

From the stretched core reset the spine loads one registered reset per tile.
The spine's own reset is the stretched reset ANDed with those registers, so the spine enters reset one edge before the tiles and leaves it on the same edge as them.
It therefore never sends a flit to a tile in reset and never counts a ``land_free`` sent before a tile's reset.
The protocol model showed that a spine released one edge after the tiles would still send ``land_valid`` into tiles already in reset, which is why the two are joined this way.
With K and R as in the Interface note, the edges are:

==========================================================  =========  =======
Event                                                       Assertion  Release
==========================================================  =========  =======
synchronizer output changes                                 K+1        R+1
stretched reset changes                                     K+2        R+18
first edge at which the spine flops are in or out of reset  K+3        R+20
tile reset registers change                                 K+3        R+19
first edge at which the tile flops are in or out of reset   K+4        R+20
==========================================================  =========  =======

After release the spine requests a copy of the map and grants the first of its D credits once the copy has arrived.
``mlu_egress`` takes ``egress_credit`` pulses from the thirteenth edge after the spine's release, so they are counted from edge R+32 and no earlier.
The register domain does the same on ``reg_clk`` and pushes a new copy when it leaves reset.

Reset forces every clock gate open, because the enable is ORed with reset.
A synchronous reset therefore reaches every flop, including a bank register held by ``bank_busy``.
No port accepts a transfer while the logic behind it is in reset.
A reset that toggles during shift has no effect on the chains, since the scan input is selected over the reset logic.


Test
----

The design has full scan.
Our own odb script swaps each DFFHQN flop for an SDFH flop in the post-floorplan step and stitches the chains by location after global placement.
SDFHx1 has only a QN output, so a chain inverts the data it shifts, and the build lists each chain's order and inversion.
The flow's own SDC leaves ``scan_en`` and ``test_mode`` free so that the shift paths get hold repair.

========================  =====================  ===========  ==========================
Chains                    Ports                  Clock        Flops per chain (planned)
========================  =====================  ===========  ==========================
4 per tile, 32 in all     ``scan_*[4T+3:4T]``    ``clk``      5,520 / 4 = 1,380
4 in the spine            ``scan_*[35:32]``      ``clk``      3,980 / 4 = 995
1 for the register port   ``scan_*[36]``         ``reg_clk``  160
========================  =====================  ===========  ==========================

The top exposes 37 chains.
Each tile's longest chain must be within 2% of its flop count over four, at most 1,407 flops at the planned count.
The spine's chains must stay shorter than a tile chain, or the spine would set the shift time of every pattern.
Three spine chains of 1,327 flops would stay under it by only 4%, so the spine keeps four, which leaves room for its logic to grow.
The longest chain sets a load of 1,380 × 10 ns = 13.8 us per pattern.
No chain ends on the first stage of a synchronizer, to avoid a flop that samples an asynchronous input driving a scan output.
The chain lengths are set again at the first synthesis, while the port list fixes the number of chains at 37.


Power grid
----------

Each tile owns its grid up to M6: M1 and M2 follow-pins, M5 vertical and M6 horizontal straps.
The M6 straps are the tile's power pins.
The M5 straps are placed between the outer pin slots, never over them, as one pair of 0.12 um straps per gap, and the M6 straps are 0.288 um pairs on a 5.4 um pitch.

The top builds the spine band grid like the tile's, then M7 vertical straps over the whole die that land on every tile's M6 pins, M8 horizontal and M9 vertical.
M7 stays out of the keep-out.
Supply enters at bumps on a 50 um staggered array with VDD and VSS alternating and none over the keep-out.
A script writes the bump list, the M9 straps under each bump and the supply sources of the top configuration.

The IR-drop limit is 3% per rail at 1.25 times peak power.
Static drop scales with current, so at the workload's power it is 3 / 1.25 = 2.4%.
The peak is the sustained workload run (a broadcast to all eight tiles every cycle).

=========================  =================  ==================
Level                      At workload power  At 1.25 times peak
=========================  =================  ==================
tile, fed at its M6 pins   0.6%               0.75%
top, fed at the bumps      1.8%               2.25%
sum at any tile instance   2.4%               3.0%
=========================  =================  ==================

The top takes the larger share because it carries the whole block's current from the bumps down to every tile, while a tile's current flows a few tens of um to its own straps.
The drops add, so our own script adds the top's drop over each tile instance to the tile's own map for the per-instance maps.


Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C, corner WC), hold at SS and at FF (0.77 V, 0 C, corner BC).
Uncertainty is 30 ps for setup and 8 ps for hold, with 5% early and late derates on cells and nets.
Synthesis runs at WC.
The first Vt in ``ASAP7_USE_VT`` gives the flops and clock buffers, and SLVT is at most 35% of the cells in each tile and in the spine.

Block ports
~~~~~~~~~~~

=========================================  ======================  ======  ======
Ports                                      Budget in and out       Driver  Load
=========================================  ======================  ======  ======
``ingress_*``                              450 ps                  BUFx4   10 fF
``egress_*``                               500 ps                  BUFx4   10 fF
``tileT_bank_*``, ``tileT_desc_*``         400 ps                  BUFx2   3 fF
``reg_*``                                  5.0 ns on ``reg_clk``   BUFx2   5 fF
``scan_*``, ``scan_en``, ``test_mode``     200 ps                  BUFx2   5 fF
``clk``, ``reg_clk``                       clock                   BUFx4
=========================================  ======================  ======  ======

Drivers are the kit's ``_R`` buffers.
The raw resets are asynchronous inputs into ``mlu_reset_sync``, and their paths are bounded by a one-period maximum delay with that reason written beside it.
Shift mode sets ``scan_en`` and ``test_mode`` to 1 and every clock to 10 ns, and functional mode sets both to 0.

Between the levels
~~~~~~~~~~~~~~~~~~

The tile's own budgets are not locked.
Flat timing across the hierarchy (``make flat-timing``) is the judge of them.
The flow builds the bank-busy and descriptor inputs 50 ps inside their setup budget and 40 ps inside their hold budget, because at the top those paths run on about 0.57 ns of clock tree under the 5% derates, with no part of it shared with the port's reference.
The setup margin adds up as follows: the derate on the top's longer clock path takes 17 ps more than on the tile's own 0.25 ns, the tile clock columns can still be up to 12 ps apart after the top's ECO levels them in 24 ps steps, and flat timing counts the budget from the mean over every register, which sat 17 ps before the spine's mean in run 18.
With 15 ps these inputs missed setup by 19.6 ps at the top and by 30.7 ps flat (run 18), and without the hold margin they missed hold at FF by up to 34 ps (run 5).
In the same way the top's flow repairs hold on its own core-clock inputs (ingress, ``egress_credit`` and the scan inputs) 20 ps beyond their budget, because flat timing put the common mean 20 ps before the spine's at FF in run 18 and those inputs then missed hold by up to 6.7 ps.
Sign-off keeps the budgets at both levels.
The inputs from the spine also carry a minimum input delay of 25 ps, the fast-corner clock-to-output of the spine's scan flops, which took 542 hold buffers out of each tile (run 2).
The tile's timing views give each input's setup and hold as one figure taken at a sharp edge, so every signal input of the views carries a transition limit of 150 ps, which the top's flow repairs to and sign-off checks.
Without it the top delivered up to 700 ps of slew to the far tiles' scan and ``land_valid`` pins, and flat timing read those paths 80 to 102 ps worse than the top did (run 19).

============================================  ================  ===============
Tile port                                     Outside the tile  Inside the tile
============================================  ================  ===============
``land_valid``, ``land_data``, ``rst_n`` in   500 ps            470 ps
``land_free`` out                             550 ps            420 ps
``bank_*``, ``desc_*``                        400 ps            570 ps
``scan_*``, ``scan_en``, ``test_mode``        500 ps            470 ps
============================================  ================  ===============

Inside the tile is the period less the budget and the 30 ps uncertainty.
Outside the tile, ``land_*`` runs from a dispatch register at the column centre across half the band (23.5 um) and along the inner edge to the farthest bit (60 um), about 84 um, far inside 500 ps.
``land_free`` runs about 285 um from tile 3 or 7 back to the slot counters over column 1, which fits its 550 ps.
The tile ports at the top sit 1 um from the tile pins, so the top's ``tileT_*`` budgets equal the tile's.

Spine fan-out
~~~~~~~~~~~~~

The longest one-cycle wire runs from the queue head over column 1 to the egress register (290 um), with the farthest dispatch register at 260 um.
The kit's layer figures give 11.9 ohm and 0.176 fF per um on M6, so 290 um is 3.4 kohm and 51 fF, and the distributed wire delay (0.38 RC) is 67 ps before repeaters.
On M4 (20.3 ohm and 0.189 fF per um) it is 123 ps.
The budget for the cycle that ends at E2 is:

=================================================================  =====
Item                                                               ps
=================================================================  =====
period less setup uncertainty                                      970
5% late derate on about 900 ps of path                             -45
clock to output of the head copy (DFFHQNx1 at SS, light load)      -90
setup of the clock gate enable (ICGx1 at SS)                       -60
left for the wire and its repeaters                                775
allotted to the 290 um wire                                        350
margin                                                             425
=================================================================  =====

The load enable carries the head decision, and we allot it 200 ps, which leaves 325 ps of margin.
The fan-out is limited by tracks rather than by delay.

The built block is longer than this plan.
In the routed tops of runs 8 and 13 the egress register sits some 440 um east of the queue, and the registers behind the clock gates were clocked up to 30 ps before the read pointer.
The E2 path then started at the read pointer and ran through about 245 ps of buffering to 336 select pins, the 6-to-1 entry multiplexer and the 440 um of wire, and it missed by about 20 ps even with no skew (runs/13).
The queue therefore keeps a copy of its head entry in registers of its own (see `Queue head copy`_), so the E2 path starts at a flop next to its long wire.

Queue head copy
~~~~~~~~~~~~~~~

The head's data (272 flit bits and the 64-bit replica route) is held in a 336-bit register behind its own clock gate, beside the D entries.
Whenever the head is valid the copy equals the entry under the read pointer, and the dispatch and egress registers load from it at E2.

* At an edge where the head advances, the copy loads the entry after the head, or the flit written into that entry at the same edge when the queue held only the head.
* At an edge where the queue is empty and a flit is written, the copy loads that flit (E1), so a flit reaches E2 exactly as before.
* At every other edge the gate stays shut, so a blocked head keeps its copy.

The multiplexer in front of the copy selects by the read pointer, the write pointer and the head's valid flag, which are all flops, so the head decision reaches only the gate's enable.
The member bits and the replica flag were already kept in head registers of the same kind.
The copy adds no cycle, so both credit loops are unchanged, and it costs 336 flops and one clock gate.


Protocol model
--------------

The credit and slot protocol is model-checked in Murphi before the spine RTL is written (``make model``, ``model/murphi/``).
A message model holds the router, the queue, the slot counters, the tiles and the egress, and a cycle model follows the E2 to E5 loop edge by edge with the stalls and bypasses stated above.
What the models found, what they leave out and what had to be decided is recorded in the Protocol model note, and each counterexample is a testbench case.
The decisions that bind the RTL are these:

* ``ingress_credit`` is a flop loaded at E2, high when the owed count is not zero or the head advances on that edge, and every advance returns one credit, including a flit with no member and no replica.
* The queue is strictly first in, first out, and no flit passes a blocked head.
* A slot comes back only through ``land_free``, never after a fixed time, and the slot counter's clock gate opens on a captured ``land_free`` as well as on an advance.
* The spine's reset is the synchronized reset together with the tile reset registers (see Reset above).
* The east router's receive port resets with the core reset, never alone.

The cycle model also showed that with the six-cycle credit loop the head never waits for a slot at D of 4 to 6, because a slot returns after five cycles and a credit after six.
The five-cycle slot loop binds only when bank-busy holds a tile.


Verification
------------

One self-checking testbench (``tb/mlu_tb.sv``) tests both levels, and the tile configuration names ``dut.u_tile_0``.
Every run drains at its end and checks that the router again holds D credits and the east link its own.

==========================================================  =======================================
Run (``+test=``)                                            Traffic
==========================================================  =======================================
``workload``                                                broadcast to all eight tiles every cycle, random payload, conflict-free strides, no bank busy
``bitmask``, ``rectangle``                                  multicast of each route kind, single-tile streams at full rate
``conflicts``, ``bank_busy``                                words sharing a bank, random ``bank_busy``
``descriptors``                                             descriptor writes during traffic
``egress_backpressure``                                     replicas with ``egress_credit`` withheld
``registers``                                               register writes during traffic, ``PENDING``
``core_reset``, ``short_reset``, ``register_reset``         each reset alone in mid-traffic, with an access in the first cycle after it
==========================================================  =======================================

The workload run prints ``FIGURE flits_per_kcycle``, ``FIGURE ingress_credits`` and ``FIGURE land_latency_cycles``.
The top's goals hold the rate to at least 99% of 1000 × min(D, 6)/6 flits per 1000 cycles and the latency to ten cycles.

Besides the sign-off command, ``make signoff`` runs our own checks on what the two sign-off runs wrote:

========================  ==========================================================================================
Target                    What it checks
========================  ==========================================================================================
``targets``               SLVT share of each tile and of the spine, tile utilization, channel widths, placed cells
``shift-sim``             shifts random bits through every chain of the final netlists and compares each with the flow's chain record, then chain balance
``flat-timing``           both levels' netlists and SPEFs in one ``sta`` session per mode and corner, setup at SS and hold at SS and FF
``ir-maps``               the top's drop at each tile instance plus the tile's own, and the spine's, per rail at 1.25 times the workload's power, against 3%
``four-state``            the RTL in Icarus with every flop unknown at start, no unknown control output from edge R+24 (also in CI)
``four-state-netlists``   the same run on the synthesized and the final netlists of both levels, with cell models from Liberty
========================  ==========================================================================================

Each has a ``-bad`` target that must fail on a bad input from ``tests/cases/``.

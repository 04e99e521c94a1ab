Design review
=============

The plan was reviewed before any design work, against the requirements and the plan alone.
Each part was worked through with concrete cases, edge by edge where a loop or a reset was involved: ordinary traffic first, then limits and mode changes (resets of one domain, short pulses, stalls held across a reset), then the budgets.
Only faults that could be shown with a failing case are listed.
The plan was changed as the table says before the specification was written, and the specification carries each fix.
A later change to the architecture is reviewed the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The plan counted three cycles for the router's part of the credit loop and so expected full rate at D = 5. The requirements fix the loop at six cycles, which gives only 5/6 at D = 5, and a testbench router that answers in three cycles would still show full rate and hide the shortfall.
     - medium
     - The loop is six cycles. The block's share is two (E0 to E2) and may not grow, and the testbench router takes exactly four. D stays at 6 unless the cell count forces it lower.
     - ``+test=workload``, with the goal on ``flits_per_kcycle`` against min(D, 6)/6
   * - R2
     - The D credits granted after reset go out one per cycle, and the first flit's own credit falls due before the last of them has gone. A one-bit credit register can hold only one of the two, so one credit is dropped, the router is left with D - 1, and the same happens after every reset.
     - medium
     - ``ingress_credit`` is driven from a counter of owed credits, loaded with D, counting up on each head advance and down on each pulse.
     - drain check at the end of every run (router holds D credits), ``FIGURE ingress_credits`` in ``+test=workload``, ``+test=core_reset``, ``+test=short_reset``, message model
   * - R3
     - The plan put the slot loop at three to four cycles. Followed edge by edge, ``land_free`` leaves the tile at E4, the spine captures it at E5 and counts it at E6, and the first head advance that can use the slot loads at E7, five cycles after E2. At D = 4 a stream to a single tile then moves four flits every five cycles.
     - medium
     - The slot loop is stated as five cycles with no bypass into the all-member check. Full rate at one tile needs D of 5 or more, and D = 6 is planned.
     - single-tile streams in ``+test=bitmask`` and ``+test=rectangle``, ``+test=workload``, cycle model of the E2 to E5 loop
   * - R4
     - A core reset arrives while the block holds four egress credits from the east router. The block's count returns to zero, but the east router still counts those four as granted and sends no more, so the first flit with a replica waits for ever and ingress stops behind it. If instead only the east port is reset, it grants four fresh credits on top of the four still held, and eight replicas can be sent into four entries.
     - high
     - The egress counter and the east router's receive port share the core reset. The Interface note states the edge from which ``egress_credit`` is counted (R+32), and the east router grants no earlier.
     - ``+test=core_reset`` with egress traffic in flight and the east credit count checked at the end, ``+test=egress_backpressure``, message model
   * - R5
     - Only the register domain could fill the shadow map, by pushing a copy. After power-up the core domain hands out credits a few cycles after its reset ends, while the copy needs tens of ``clk`` cycles to come across from the 10 ns clock. The first flits are then decoded with an unset map, go to arbitrary tiles, and drive ``land_valid`` unknown in a four-state run.
     - high
     - The shadow resets with ``rst_n`` to every tile enabled and the egress disabled. On leaving reset the core domain requests a copy, and no ingress credit is granted until it has arrived.
     - ``+test=register_reset`` with ``reg_rst_n`` ending long after ``rst_n``; ``make four-state`` (Icarus, every flop unknown at start, no unknown control output from edge R+24)
   * - R6
     - ``bank_busy[5]`` is held high for 40 cycles while tile 2 offers a word to bank 5, and a core reset covers 10 of those cycles. With the bank register's clock gate shut, the synchronous reset gets no clock edge, and ``bank_valid[5]`` is still high when the reset ends.
     - medium
     - Reset forces every clock gate open, since the gate's enable is ORed with reset.
     - ``+test=core_reset`` with ``bank_busy`` held across the reset
   * - R7
     - A raw ``rst_n`` pulse only a little longer than one cycle reaches the spine's flops at one edge and the tiles' at the next. Having left reset first, the spine counts a ``land_free`` that a tile issued before its own reset took effect. Its slot count for that tile becomes D + 1, and a later flit can overwrite a landing entry still in use. A pulse this short can also be missed by the router.
     - medium
     - ``mlu_reset_sync`` stretches any reset to at least 16 cycles, and the spine leaves reset one edge after the tiles. The Interface note states the minimum raw reset width and the edge from which credits are granted.
     - ``+test=short_reset`` (one-cycle raw reset) with slot and credit counts checked after the drain
   * - R8
     - With about 3,960 ``clk`` flops, three spine chains hold about 1,320 flops each, 8% more than the 1,225 of a tile chain at the plan's flop count. Every pattern would then shift for the spine's length rather than the tiles'.
     - medium
     - Four spine chains of about 990 flops, counted again from the tile chain length measured at the first synthesis. The top exposes 37 chains.
     - chain-balance check of the placed tile in CI and of the spine on the final top in ``make signoff`` (``scripts/check_floorplan.py``); ``make shift-sim`` on the final netlists (tile chains 1,350 and 1,351, spine chains 1,130 and 1,131)
   * - R9
     - ``rst_n`` is low for one cycle (sampled at edge K) while flits arrive at full rate with D = 6. The block still returns credits from before the reset until K+5, and if it asks for its map copy as soon as the core domain leaves reset, a fast ``reg_clk`` brings the first new credit back before R+32. A router reset at K then counts credits that the block does not, and ends with more or fewer than D. A descriptor write taken just before the reset acts may also be expected to survive it.
     - high
     - Both routers are reset with ``rst_n``, send nothing and ignore the block from K until edge R+32, and count from zero there. The core domain asks for its map copy only at R+32, so the first ``ingress_credit`` is high no earlier than cycle R+33. The Interface note states that a descriptor write taken between K and the reset is lost.
     - ``+test=short_reset`` (one-cycle ``rst_n`` at full rate with ``reg_clk`` at 0.9 ns, no credit, replica or bank write from cycle K+6 to R+32, descriptor writes in cycles K to K+4 read as cleared, D credits after the drain), the same link check after every reset in every run
   * - R10
     - Software writes a tile's ``COORDT`` and then ``ENABLE`` and, once both are acknowledged, presents a flit for the newly enabled tile. The acknowledge shows only that the register has changed. The core domain decodes with a shadow copy that follows some cycles later, so that flit can still be decoded with the old map and dropped.
     - medium
     - ``STATUS.PENDING`` is set when a copy is owed and cleared once the core domain has acknowledged the last copy. Software polls it to zero, and every flit presented after that read is decoded with the new map.
     - ``+test=registers`` (STATUS read right after the enable, a flit for that tile alone presented as soon as ``PENDING`` reads 0 and checked to land, and a flit after a disable checked not to, with ``reg_clk`` at 10 ns and at 0.9 ns). This probe still passed on a copy with ``PENDING`` tied to 0, because the shadow loads about three cycles after the push, sooner than a flit presented after the STATUS read is decoded. The sweep of eight back-to-back writes in the same run fails on that copy.
   * - R11
     - The plan gave a descriptor's x and y counts without units, without a meaning for zero and without the cursor's position after the last row. With base 0, stride 1, x count 8, y count 2 and row stride 64, the ninth flit could be read to land at 32 or at 64, and the seventeenth at 128 or back at 0.
     - medium
     - The Interface note gives x count in flits and y count in rows, takes 0 as 256, and returns the cursor to base after the last row.
     - ``+test=descriptors`` (third, ninth and seventeenth flit of that descriptor, the 257th flit with x count 0 and with y count 0, each word checked at its bank and bank address), model tests in ``model/test_mlu_model.py``
   * - R12
     - Queue head copy (Specification, Queue head copy). The queue holds only the head, and at edge t the head advances with no flit written. The copy's select then took the stale entry after the head only because of a term in ``write``, while the head is invalid at t+1 and the next write loads the copy again, so the term did nothing in any legal case.
     - low
     - The term is removed, and the select reads the head's valid flag and the read and write pointers alone.
     - every bench run at both levels; ``make four-state``
   * - R13
     - Queue head copy. One flit is in the queue and the head advances with no write. The copy loads the stale entry after the head and loads again when the next flit arrives, so a stream of one flit every two cycles loads the 336-bit copy twice for each flit.
     - low
     - None. At the peak workload of one flit per cycle every load is used, so the power and IR figures are unchanged, and a qualified enable would put the next entry's valid flag into the gate's enable path.
     - ``+test=workload`` power activity at sign-off

The head copy was reviewed the same way after runs/13 showed the E2 path from the read pointer about 20 ps short with no clock skew.
The review worked an empty queue, one entry with a write at the advancing edge, a full queue at D = 7 and D = 4 with a write and an advance at one edge, the pointer wrap, a head blocked for 20 cycles, core resets of one to three cycles in mid-traffic and scan shift through the new gate.
It compared the new queue with the old one by a property check at reduced width (two flit bits, two route bits, two tiles, D = 7 and D = 4), which found every output equal whenever the head is valid and failed, as it must, with either write path of the copy removed.
That check and the review's own queue testbench are not kept in the repository.
The review found no fault of high or medium severity.

The budget pass recomputed the tile and block outline, the pin counts on every edge, the spine band's tracks, the one-cycle spine paths at SS with derates and uncertainty, the port budgets and the IR split, and showed no further fault.
It noted that a 120 × 64 um tile sits near 51% utilization at the estimated cell area, so the tile outline and the 3:1 aspect are set again at the first synthesis (Specification, Tile outline).
The message model and the cycle model are described in the Protocol model note (``model/murphi/``, ``make model``).

Clock plan for release 1.1
--------------------------

The clock plan for release 1.1 (Specification, Clock plan for release 1.1) was reviewed against the requirements and that section alone, before it was built.
The review worked every path class at SS and FF with the stage delays of run 21's spine tree, in two readings of the plan: a tap at each column with padding below it (A), and one tap where the spine's tree first splits with one shared pad below it (B).
It recommends B.
No tool was run in the review, so its figures are estimates, and the run that settles each finding is named below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The spine must still match the tile registers at the tile pins' arrival plus 245 ps, so removing the root delay buffers shortens the insertion only by what the new tile branch gains over run 21's 334 ps. With the pins at about 220 ps the insertion is about 465 ps, not 400.
     - high
     - The plan quotes the insertion as the pins' arrival plus the tile's insertion, measured after the tree step. A branch of BUFx16f with no root buffer put the pins at 298 ps and the spine at 543 ps in the tree step (run 25).
     - runs 24 and 25
   * - C2
     - No node of the spine's tree has 245 ps plus the branch below it (quarter nodes about 175 ps, half nodes 235 ps, root output 305 ps), so the plan's rule for the tap selects nothing.
     - medium
     - One tap where the spine's tree first splits, with the spine's pad directly below it (B). ``clock_tap.tcl`` finds the tap by query after each tree build.
     - run 24
   * - C3
     - Pads below each column raise the queue head to egress path from 30.5 to 40.5 ps of derate and leave the column 3 slot check at 40.5 ps. The plan's table left out the cross-band spine paths.
     - medium
     - Reading B keeps the spine-to-spine costs of run 21 and gives every tile-to-spine path about 37.5 ps.
     - not yet covered (setup and hold at SS and FF on the four paths after routing)
   * - C4
     - The tile's 245 ps sits inside its timing model, whose check arcs the top's ``-cell_delay`` derates do not reach, so the top's view misses about 12 ps of setup at SS and 7 ps of hold at FF on spine-to-tile paths.
     - medium
     - The tile's models are now folded with the tile's derates in their check arcs (run 22), and the top's sign-off reads them. The top's flow must read them as well once the plan is built.
     - run 22 (sign-off with the folded models)
   * - C5
     - The tiles' lead is levelled at SS only. Each point of scaling mismatch between the two sides costs about 3.8 ps at FF under B.
     - medium
     - Level at SS and accept the tree only if the tile and spine register means lie within 10 ps at FF. Run 25's tree step read the tiles 8.6 ps late at FF, and its global-route levelling (case e) 9.2 to 11.8 ps late on that estimate.
     - runs 24 and 25 report both corners; the routed FF level is not yet read
   * - C6
     - The plan changes only the derate term of the hold requirement, which cannot take 10,249 hold buffers under 5,000. On ``ingress_flit`` 8.6 buffers a bit is more delay than the 42.8 ps of derate and uncertainty at FF, so another term drives it.
     - medium
     - Traced at FF in run 25: the reference register near the mean is clocked at 320.2 ps (early) and the ingress register at 377.0 ps (late), behind a trunk net with 102 ps of slew, so skew and derates make most of it. The chains by clock gate, the HB delay cells and the two margins at zero took the top to 2,202 hold buffers in all, 2.25 a bit on ``ingress_flit`` (at most 3).
     - run 25 (routed, before sign-off's own hold)
   * - C7
     - The tile signs its outer ports off against its own 245 ps tree (about 24.5 ps of derate at SS), while the top charges the whole insertion (46.5 to 58 ps).
     - medium
     - The tile's constraints should carry the top's source latency to the tile pin, early and late. This changes the tile's constraints, not its budgets.
     - not yet covered
   * - C8
     - After routing, the ECO can level only below the tap, so a tile branch that routes 50 ps late raises the insertion to about 515 ps.
     - medium
     - The tap is found by query after each tree build, and the estimate is made to follow the routed clock (run 24, clock estimate). In run 25 the routed columns came out 10.9 to 27.8 ps early, and the ECO's buffers moved them by 6 to 22 ps and moved column 0 by -12 ps with none, so that they ended -22.9 to +4.4 ps from level. The ECO's levelling needs a second measurement after its edits.
     - run 25 (open)
   * - C9
     - Shift mode is unchanged only while the tap sits above every clock gate and ungated root.
     - low
     - ``clock_tap.tcl`` stops at the first net that drives more than one load, above the gates.
     - run 24
   * - C10
     - The insertion is set by the tile pins' arrival plus the tile's tree, so a tile tree of 175 ps is what reaches about 400 ps.
     - low
     - The shorter tile tree is to start beside the top's change. At the tile's tree step, BUFx12f and the gates as ICGx2_ASAP7_75t_L took 36.6 ps off at SS and 17.5 ps at FF (run 25); the tile has not been rebuilt with them.
     - run 25 (tree step only)

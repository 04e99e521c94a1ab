Credit and slot protocol models
===============================

The spine moves each flit through two credit loops. The cluster router sends a
flit only while it holds one of the D credits of the ingress queue. The head of
the queue advances only when every member tile has a landing slot and, if a
replica goes east, an egress credit is held. Each tile returns its slot with
``land_free`` when it reads the landing entry. Both loops run through the reset
of every link end. We model-checked them in Murphi (rumur) before the spine RTL
was written. There are two models:

- ``model/murphi/mlu_messages.m`` is a message model. Every transfer is a
  separate rule in any order, and a message that its receiver does not expect
  is an error.
- ``model/murphi/mlu_slot_loop.m`` is a cycle model. One rule is one clock
  edge, and it follows the pipeline from E0 to E7 as the architecture plan
  states it.

Both are run by ``make model`` and ``make model-faults``
(``model/murphi/model.mk``), outside CI.

Message model
-------------

The model contains the cluster router with its credit count and the
``ingress_credit`` wire. In the spine it has the ingress queue of depth D, the
owed-credit counter, one slot counter per tile and the ``land_free`` wires. Each
tile has a landing buffer of D entries, a bank output register and
``bank_busy``, which rises and falls freely while the register holds a word. On
the east side it has the egress credit counter, the replica wire, and the east
router's receive port with its own credit pulses. A core reset is one step that
resets the spine, the tiles, the router's credit count and the east receive
port together. Each faulty reset of R4 and R7 is a separate switch, off by
default.

Each receiver checks what arrives:

- A flit must find a free queue entry.
- A credit must not take the router above D, and an egress credit must not take
  the egress counter above the east depth.
- A ``land_free`` must find a slot outstanding.
- A dispatch must find a free landing entry.
- A replica must find a free east entry.
- A bank write must be the next flit that the checker expects at that tile.

Size: D = 2, two tiles, east depth 1, and a second run with east depth 2. At
D = 3, or with three tiles, the run passed the five-minute limit (timed out at
300 s with ``murphi-custom``).

What the model leaves out:

- All timing. Any order of the rules is allowed, and the cycle model covers
  timing.
- The skew between the spine's and the tiles' reset. The cycle model has it.
- The register port and the shadow map. Every tile and the egress are enabled,
  so R5 is not covered.
- Rectangle decode and the route rewrite. A flit carries a member set and a
  replica bit.
- The tile pipeline from E4 to E6. It is one bank register, a flit is one word,
  and bank conflicts and descriptors are not modelled.

Cycle model
-----------

The model has the reset chain, the router, E0 (ingress register), E1 (queue
write), E2 (head decision, slot decrement, dispatch, egress register and
``ingress_credit`` flop), E3 (landing write), E4 (entry read and ``land_free``
launch), E5 (``land_free`` capture) and E6 (slot count). Each part is modelled
as follows:

- Head decision: a head decision on edge E7 is the first that can use a
  returned slot, with no bypass.
- Owed-credit counter: it resets to D, adds each advance, subtracts each pulse,
  and pulses whenever the sum is non-zero, so an advance can pulse on its own
  edge.
- Router: the model's router takes the nominal four cycles. A pulse loaded on
  edge t carries a flit captured at E0 on edge t + 4 or later.
- Reset chain: a raw reset gives a synchronized core reset of ``RESET_CYCLES``
  (2). The tiles get it one register later. The spine, the router and the east
  port are in reset while either is active.
- Stalls: the tile's E4 read can be held in any cycle by a free input. This
  covers every stall that ``bank_busy`` can cause through the registered skid
  stage, without modelling the E5 stage, the skid and the bank registers.

Size: D = 2, two tiles, east depth 1, with random traffic, holds and resets. At
D = 3 the run passed five minutes (timed out at 300 s). Stream runs at D = 4 to
7 send a single-tile stream with no hold and no reset.

What the model leaves out:

- The register domain. The shadow copy is taken to be present when reset ends,
  and a later copy only moves edge 1.
- The 16-cycle stretch of ``mlu_reset_sync``. It is modelled as 2 cycles, which
  is all the slot protocol needs.
- Whether the router sees a short reset pulse.
- Everything after E4 (see above).

Checks
------

Both models check the same properties. Data, order, loss and duplication are
checked with one marked flit. The router may mark a flit only while no marked
flit is in flight, and every other payload is 0. Because the datapath never
looks at payload, one marked flit exposes any loss, duplicate, wrong member or
reordering that arbitrary payloads would.

======================= ================================================================
property                check
======================= ================================================================
ownership               no landing entry is written unless it was free before the edge;
                        no flit meets a full queue, no replica a full east port; no
                        credit or ``land_free`` beyond what is outstanding
data                    each tile writes (message model) or reads at E4 (cycle model)
                        exactly the flits whose member set holds it; every flit has
                        landed once everything has drained
order                   per tile and at the east port, flits arrive in ingress order
credit after a drain    when everything is drained, the router holds exactly D credits
                        and the egress counter exactly the east depth
deadlock                after traffic stops and every stall is released, the block
                        drains with every credit and slot home
rate (stream runs)      the head never waits for a landing slot
======================= ================================================================

For the deadlock check, the checker rule "traffic stops" can fire in any state.
After it, no flit is sent, ``bank_busy`` stays low, no reset occurs and the east
port forwards freely. In the message model every path then ends, so a state with
no enabled rule that is not drained with every credit and slot home is a
deadlock (``--deadlock-detection stuck``). In the cycle model the drain must end
within ``DRAIN_LIMIT`` edges. At D = 2 the longest drain is 11 edges:
``DRAIN_LIMIT=12`` passes and ``DRAIN_LIMIT=11`` fails. A reset reaches
"drained" from any state, so a liveness property without this rule would hold
trivially.

Specification statements
------------------------

The plan leaves the following points open. The models fix them, and the RTL and
the testbench must follow them. Edge 1 is the first rising edge of ``clk`` at
which the spine's synchronous reset is no longer asserted in the model, and it
stands for edge R+32 of the design, at which both links open (Interface,
Clocks and resets).

Credits to the cluster router:

- ``ingress_credit`` is a flop that loads at E2. It loads 1 when the owed-credit
  counter is non-zero or a head advances on that edge. The counter's next value
  is its value plus the advance minus the pulse.
- The owed-credit counter resets to D and never exceeds D. Its first pulse loads
  on edge 1, so the initial credits leave on edges 1 to D. When the shadow copy
  arrives after reset ends, edge 1 is the edge after the copy arrives.
- Every head advance returns exactly one credit. This includes a flit with no
  member and no replica, which advances without a slot or an egress credit.
- The cluster router's credit count resets with ``rst_n`` and counts every
  pulse from edge 1 on. A count above D is an error.
- The router's share of the loop is nominally four cycles, and the model's
  router takes four. The router may present a flit from the cycle after it sees
  a credit.

Queue and slots:

- The ingress queue is strictly first in, first out. A flit never passes a
  blocked head, even when its own members have slots.
- Each slot counter resets to D and is updated on every edge. It is decremented
  at E2 for each member and incremented at E6 by the ``land_free`` captured at
  E5, whether or not a head advances on that edge. Its clock-gate enable
  therefore includes the captured ``land_free``.
- A slot comes back only through ``land_free``. Nothing in the spine predicts
  its return from elapsed time.
- A landing entry is written at E3 only if it was free before that edge. An
  entry read at E4 is never written on the same edge.
- ``land_free`` is a one-cycle pulse for each entry read. A slot count above D
  is an error.
- The slot loop (E2 to E7) is five cycles and must not exceed the six-cycle
  credit loop. Then a single-tile stream never makes the head wait for a slot
  unless ``bank_busy`` holds the tile.

Resets:

- The spine's reset is the OR of the synchronized core reset and the registered
  reset that it sends to the tiles. The spine therefore leaves reset on the same
  edge as the tiles and never counts a ``land_free`` from before a tile's reset.
  The synchronized core reset lasts at least two cycles. Either measure alone
  removes R7 in the model. Both are kept, and the 16-cycle stretch also serves
  the routers.
- No ``land_valid`` is sent in a cycle in which a tile is in reset.
- The egress credit counter resets to 0. The east router's receive port resets
  with ``rst_n`` and returns its own depth in credits, as pulses whose first
  flop load is on edge 1. The spine counts ``egress_credit`` on every edge from
  edge 1 on. ``egress_credit`` is low in every cycle before edge 1. A count
  above the east depth is an error.
- The east receive port is never reset without a core reset, and every core
  reset resets it.
- Every core reset clears every bank output register, including one held by
  ``bank_busy``. No word from before a core reset reaches a bank port after it.
- A core reset discards every flit not yet written to a bank port and every
  replica not yet forwarded by the east port. Later flits land complete and in
  order.

Results
-------

All figures come from ``make model`` and ``make -k model-faults``, run from a
clean ``build/model`` with
rumur 2025.02.02 (Debian package), gcc 12.4 at ``-O2 -mcx16`` and 4 checker
threads. The time is the wall time of the checker only. ``model`` took 2 min 2 s
and ``model-faults`` 57 s, compiles included. State counts of passing runs are
exact and repeat. A failing run stops at its first error, so its state count
depends on thread timing.

=================== ================================================ ========== ======== ===================
run                 settings                                         states     time     result
=================== ================================================ ========== ======== ===================
messages            D = 2, 2 tiles, east depth 1                     3,618,594  11.0 s   pass
messages-east2      as above, east depth 2                           13,454,694 46.1 s   pass
slot-loop           D = 2, 2 tiles, east depth 1                     871,489    29.1 s   pass
rate-d6             D = 6, stream, rate check                        2,511      1.9 s    pass, 992 / 1000
rate-d5             D = 5, stream, rate check                        3,010      1.8 s    pass, 827 / 833
rate-d4             D = 4, stream, rate check                        3,759      1.8 s    pass, 662 / 666
rate-d5-router3     D = 5, three-cycle router, stream                2,510      1.8 s    pass, 993 / 1000
slot-alone-d5       D = 5, queue of 12, stream, rate check           2,516      2.4 s    pass, 992 / 1000
slot-alone-d4       D = 4, queue of 12, stream                       3,135      2.5 s    pass, 794 / 800
slot-alone-d4-check D = 4, queue of 12, stream, rate check           11         0.0 s    fails as required
=================== ================================================ ========== ======== ===================

Run names drop the ``murphi-`` prefix of their make targets. The two rate
figures are flits read at E4 by tile 0. The first counts edges 1
to 1000 after reset, and the second counts edges 1001 to 2000 (steady state).

The rate runs settle R1 and R3:

- With the six-cycle credit loop the block delivers 1000 times D/6 flits per
  1000 cycles in steady state (1000, 833, 666). With a three-cycle router it
  reaches full rate at D = 5, as R1 says a testbench built that way would
  report.
- The head never waits for a slot at D = 4, 5 or 6. A slot returns after five
  cycles but a credit only after six, so the credit loop always binds first.
- R3's four flits in five cycles appears only when the queue is kept full by
  giving it 12 entries. Then D = 4 reaches 800 and trips the rate check, while
  D = 5 reaches full rate.
- The figures from reset include the start-up, because the first flit is read
  at E4 on edge 9. This is why they differ from the 831 and 997 quoted in R1,
  whose window is not stated.

One-bit credit register. With the four-cycle router, the one-bit register of R2
loses no credit at D = 6 and none in the random D = 2 model (``murphi-custom``
with ``FAULT_ONE_BIT_CREDIT=true``: 2,001 and 871,489 states, both pass). The
initial pulses end at edge D and the first advance is on edge 7, so the two
collide only at D = 7 or with a faster router. The owed-credit counter is still
required, because D = 7 is allowed.

R7 halves. ``FAULT_SPINE_EARLY_RELEASE=true`` alone and ``RESET_CYCLES=1``
alone both pass (871,480 states each). The failure needs both.

Counterexamples
---------------

Each faulty variant is a switch in its model, and ``model-faults`` expects each
one to fail with the error named below. The traces are from one run of
``model-faults``. Thread timing can give another trace of the same fault in
another run. "Edge n"
counts from the start state of the cycle model, and message traces list the
rules in order.

=========================== =========================================== ===========================================
run (switch)                fails with                                  becomes the testbench case
=========================== =========================================== ===========================================
fault-messages-one-bit-     credit: router holds exactly the queue      drain check of every run; workload run
credit (R2)                 depth after a drain                         (``ingress_credits`` reads D)
fault-slot-loop-one-bit-    same                                        core reset in mid-traffic at D = 7, drain
credit-d7, -router3                                                     check
fault-messages-stale-land-  ownership: land_free returns a slot that is one-cycle raw reset with a landing entry
free, fault-slot-loop-      not outstanding                             read in the reset cycle, slot counts
short-reset (R7)                                                        checked after the drain
fault-messages-east-keeps-  credit: egress counter holds exactly the    core reset in mid-traffic with unused egress
state (R4)                  east depth after a drain                    credits, east count checked after the drain
fault-messages-east-reset-  ownership: egress credit beyond the east    egress back-pressure, east router model
alone (R4)                  port depth                                  asserts it never holds more than its depth
fault-messages-router-      ownership: router receives a credit beyond  core reset in mid-traffic, router model
keeps-credits               the queue depth                             asserts at most D credits
fault-messages-bank-keeps-  data: tile writes a flit that is not        bank-busy held across a core reset
word (R6)                   addressed to it
fault-messages-head-bypass  order: tile writes flits out of ingress     egress back-pressure with a flit for the same
                            order                                       tile behind a blocked multicast
fault-messages-slot-on-     deadlock                                    random bank-busy, drain check reads every
advance, fault-slot-loop-                                               slot counter
slot-enable
fault-slot-loop-slot-timer  ownership: landing entry written while      random bank-busy, tile asserts no landing
                            occupied                                    entry is written while occupied
slot-alone-d4-check (R3)    rate: head waits for a landing slot         workload run at D = 6 must read 1000
=========================== =========================================== ===========================================

Short traces:

- **One-bit credit, message model.** Two pulses reach the router. Two
  no-member flits are sent and advance back to back before the pending pulse
  leaves, so the second advance finds the flop already set. The router ends the
  drain with 1 of 2 credits.
- **One-bit credit, cycle model, D = 7.** Pulses load on edges 1 to 7. The
  first flit is captured at E0 on edge 5 and advances on edge 7 with the
  seventh pulse, which loses one. The router ends with 6 of 7. With the
  three-cycle router at D = 6 the collision is on edge 6, as in R2.
- **Stale land_free, message model.** A flit for tile 1 advances and tile 1
  reads it, so ``land_free`` is in flight. A core reset sets the slot back to 2
  but keeps the pulse, and the spine then counts it with no slot outstanding.
- **Short reset, cycle model.** A flit for tile 0 advances on edge 8 and is
  written on edge 9, when the one-cycle raw reset is also sampled. The spine
  resets on edge 10 (slot back to 2) while tile 0, one register behind, reads
  the entry on edge 10 and launches ``land_free``. The spine is already out of
  reset and captures it on edge 11, and counting it on edge 12 would give 3
  of 2.
- **East keeps state.** The east port grants its one credit and the spine
  counts it. A core reset clears the egress counter but not the east port,
  which believes the credit is held. After the drain the egress counter reads
  0 of 1, and the first replica would wait for ever.
- **East reset alone.** The spine holds the east port's one credit. The port
  is reset alone and grants one more. Counting it would take the egress counter
  to 2 of 1.
- **Router keeps credits.** Two pulses are on the wire when a core reset
  leaves the router's count alone. The router collects them, and the reloaded
  counter sends one more, which would give the router 3 of 2.
- **Bank keeps word.** A marked flit for tile 0 is read into its bank register
  and ``bank_busy`` rises. A core reset misses the held register. When
  ``bank_busy`` falls, the pre-reset word is written to the bank.
- **Head bypass.** Flit A (tile 0 and a replica) waits at the head for an
  egress credit. Flit B (tile 0 only) passes it and lands first.
- **Slot counted only on an advance, message model.** A flit for tile 0
  advances, is read and is written to the bank, but its ``land_free`` waits for
  the next advance to be counted. Traffic stops, no rule is enabled, and tile 0
  holds 1 of 2 slots.
- **Slot enable, cycle model.** Traffic stops after edge 11 with a flit for
  tile 0 still on its way. It advances on the fourth edge of the drain, is read
  on the sixth, and its ``land_free`` is captured on the seventh. On the eighth
  no head advances, so the counter's enable is off and the slot is lost. The
  drain bound of 12 edges then runs out.
- **Three-cycle slot timer.** Two flits for tile 0 advance on edges 12 and 13
  (slots 2, 1, 0). Tile 0's E4 read is held from edge 14, yet the timer hands
  both slots back by edge 15. A third flit advances on edge 18 and is written on
  edge 19 into an entry that is still occupied.
- **R3, slot loop alone at D = 4.** Flits for tile 0 advance on edges 7 to 10
  and use all four slots. On edge 11 the first slot's ``land_free`` has been
  captured but not yet counted, so the head waits. The slot is usable on
  edge 12, which is E7 for the flit of edge 7.

Running
-------

``make model`` runs the checks that must pass, and ``make model-faults`` runs the
faulty variants, each of which must fail with its own error. Each run is also a
make target of its own, named ``murphi-`` and the run name. Both exit non-zero on any other outcome,
including a missing ``rumur`` (Debian package ``rumur``) and a run longer than
300 s. A single run with other constants is made with::

    make murphi-custom MURPHI_MODEL=mlu_slot_loop \
        MURPHI_SETTINGS="LANDING_DEPTH=7 STREAM=true" MURPHI_EXPECT=

Logs, generated C and binaries are kept in ``build/model/<run>/``.

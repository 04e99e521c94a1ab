Interface
=========

zugspitze-MLU lands multicast flits from the cluster router in the scratchpads of the cluster's eight cores.
This note gives everything that can be seen at the block's ports and registers, and at the ports of the hardened tile (``mlu_tile``).
A testbench written from it alone must be able to check every output in every cycle.

Cycle numbers below count rising edges of ``clk``.
"Cycle n" is the clock period that ends with edge n, so an input presented in cycle n is captured at edge n and a register loaded at edge n shows its value in cycle n+1.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Every port except the register port is synchronous to it.
   * - ``rst_n``
     - in
     - Core reset, active low. Resets the spine, all eight tiles and the shadow copy of the register map.
   * - ``reg_clk``
     - in
     - Register-port clock, 100 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register reset, active low. Resets the register file and the register port.
   * - ``scan_en``, ``test_mode``
     - in
     - Held low in functional operation. See `Test`_.

Both resets are synchronous inside the block.
Each raw reset is sampled by a two-flop synchronizer on its own clock and then stretched, so the logic behind it stays in reset for at least 16 cycles of that clock after the synchronizer output rises, however short the raw pulse was.

* A low level on ``rst_n`` that is sampled at one rising edge of ``clk`` with setup and hold met is always caught.
  A source that is asynchronous to ``clk`` must hold ``rst_n`` low for at least two ``clk`` periods.
  The same holds for ``reg_rst_n`` and ``reg_clk``.
* Let R be the first edge of ``clk`` at which ``rst_n`` is sampled high after a reset.
  The core domain leaves reset no later than edge R+24.
  Edge R+32 opens both links again.
  The block raises its first ``ingress_credit`` after a reset no earlier than cycle R+33, and counts ``egress_credit`` pulses from edge R+32.
* The spine enters reset one edge before the tiles and leaves it on the same edge, so it never sends a flit to a tile in reset and never counts a ``land_free`` sent before a tile's reset.
* While its domain is in reset no port accepts a transfer: ``ingress_credit``, ``egress_valid``, ``desc_ready``, every ``bank_valid`` and ``reg_ack`` are low, and ``ingress_valid``, ``desc_valid``, ``bank_busy``, ``egress_credit`` and ``reg_req`` are ignored (a held ``reg_req`` or ``desc_valid`` is served once the reset ends).
* Let K be the first edge at which ``rst_n`` is sampled low.
  The core domain is in reset from edge K+5 at the latest, and every output on ``clk`` other than ``scan_out`` is then low or zero until the first cycle after the reset ends.
  The register domain behaves alike on ``reg_clk``.
* The cluster router and the east router are reset with ``rst_n`` and count their credits from zero at edge R+32.
  From edge K until edge R+32 they must send nothing (``ingress_valid`` and ``egress_credit`` low) and ignore ``ingress_credit`` and ``egress_valid``, because the block may still send credits and replicas from before the reset until edge K+5.
  Pulses on ``egress_credit`` before edge R+32 are ignored.
* A descriptor write taken between edge K and the reset is lost, because the reset clears every descriptor.
  Bank writes sent before edge K+6 are writes of flits that arrived before the reset, and the scratchpad may keep or drop them.

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Empties the ingress queue, the dispatch and egress registers and every tile, clears every landing descriptor and cursor to zero, sets every slot counter to the landing depth D and the egress credit count to zero, and resets the shadow map (see `Register map`_). Flits in flight are lost. The block then asks the register domain for a copy of the map and grants D ingress credits once that copy has arrived. The cluster router's credit count and the east router's receive port must be reset with ``rst_n``, because the block's credit state is lost.
   * - ``reg_rst_n`` alone
     - Restores every register to its reset value and pushes the new map to the core domain. Traffic continues. Flits decoded before the push arrives use the old map, later ones the reset map.


Top-level ports
---------------

T is the tile index, 0 to 7.
Budgets are measured from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Description
   * - ``ingress_valid``
     - in
     - 1
     - west
     - 450 ps
     - A flit is presented in this cycle.
   * - ``ingress_flit``
     - in
     - 336
     - west
     - 450 ps
     - The flit (`Flit format`_).
   * - ``ingress_credit``
     - out
     - 1
     - west
     - 450 ps
     - One credit returned to the cluster router in each cycle in which it is high.
   * - ``egress_valid``
     - out
     - 1
     - east
     - 500 ps
     - A replica is presented to the east router in this cycle.
   * - ``egress_flit``
     - out
     - 336
     - east
     - 500 ps
     - The replica. Holds the last replica sent while ``egress_valid`` is low, and is zero after reset.
   * - ``egress_credit``
     - in
     - 1
     - east
     - 500 ps
     - One credit returned by the east router in each cycle in which it is high.
   * - ``tileT_bank_valid``
     - out
     - 8
     - north (T < 4), south
     - 400 ps
     - Bit b: bank b of core T is offered a write in this cycle.
   * - ``tileT_bank_addr``
     - out
     - 96
     - as above
     - 400 ps
     - Bits [12b+11:12b]: the word address within bank b (landing address [14:3]).
   * - ``tileT_bank_data``
     - out
     - 576
     - as above
     - 400 ps
     - Bits [72b+71:72b]: the 72-bit code word for bank b, data in [63:0] and check bits in [71:64].
   * - ``tileT_bank_busy``
     - in
     - 8
     - as above
     - 400 ps
     - Bit b: bank b takes no write in this cycle.
   * - ``tileT_desc_valid``
     - in
     - 1
     - as above
     - 400 ps
     - A descriptor write is requested.
   * - ``tileT_desc_index``
     - in
     - 4
     - as above
     - 400 ps
     - The descriptor written.
   * - ``tileT_desc_data``
     - in
     - 64
     - as above
     - 400 ps
     - The new descriptor (`Landing descriptors`_).
   * - ``tileT_desc_ready``
     - out
     - 1
     - as above
     - 400 ps
     - The tile takes a descriptor write in this cycle.
   * - ``reg_req``
     - in
     - 1
     - west
     - 5.0 ns
     - Register request, on ``reg_clk``.
   * - ``reg_write``
     - in
     - 1
     - west
     - 5.0 ns
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 4
     - west
     - 5.0 ns
     - Register address.
   * - ``reg_wdata``
     - in
     - 32
     - west
     - 5.0 ns
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - west
     - 5.0 ns
     - Register acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - west
     - 5.0 ns
     - Read data while ``reg_ack`` is high after a read, zero otherwise.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37
     - west
     - 
     - Scan chains (`Test`_).


Flit format
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [255:0]
     - payload
     - Four 64-bit words; word k is [64k+63:64k].
   * - [319:256]
     - route
     - Bitmask or rectangle, as the kind bit says.
   * - [323:320]
     - index
     - Landing descriptor used by every member tile.
   * - [324]
     - kind
     - 0 bitmask, 1 rectangle.
   * - [335:325]
     - tag
     - Passed through to the replica unchanged.

Cores sit on a global grid of 16 columns (x) by 4 rows (y).
Core (x, y) has number 16y + x.
In a bitmask, route bit 16y + x selects core (x, y).
A rectangle gives ``x_min`` in route [3:0], ``x_max`` in [7:4], ``y_min`` in [9:8] and ``y_max`` in [11:10], and selects every core with ``x_min <= x <= x_max`` and ``y_min <= y <= y_max``.
Route [63:12] of a rectangle is ignored.
A rectangle with ``x_min > x_max`` or ``y_min > y_max`` selects no core.

Tile T is a member of a flit when its enable bit is set and its core, at coordinate ``COORDT``, is selected by the route.
The replica's route is a bitmask of every core that the route selects, with the bits of all eight local cores cleared, whether they are members or not, and whether their tiles are enabled or not.
The local cores are those at ``COORD0`` to ``COORD7`` of the map that decodes the flit; if two tiles share a coordinate, fewer than eight bits are cleared.
A replica is sent only if that bitmask is not zero and the egress is enabled.
The replica carries the same payload, index and tag, the new bitmask as its route and kind 0.

A flit with no member and no replica is consumed, and its credit is returned like any other.


Ingress credits
---------------

The cluster router may present a flit only while it holds a credit, and spends one for each flit.
It starts with no credit after reset.
The block holds a queue of D entries, where D is the landing depth, 7 in this build (``LANDING_DEPTH``).
Once the core domain has left reset and received a copy of the register map, the block returns D credits, one per cycle on ``ingress_credit``.
After that it returns one credit for each flit that leaves the queue.
Credits owed are held in a counter, so no credit is lost when a flit leaves in a cycle in which earlier credits are still being returned.

A flit captured at edge n that leaves the queue at once returns its credit at edge n+2, so ``ingress_credit`` is high in cycle n+3.
The credit loop is nominally six cycles, two in the block (edge n to edge n+2) and four in the router.
The router may present a flit from the cycle after it sees a credit.
A depth of 6 or more therefore sustains one flit per cycle.
A smaller depth sustains D/6 flits per cycle.
A flit presented without a credit is a protocol error, and the block's behaviour is then undefined.

A flit leaves the queue when every member tile has a free landing slot and, if it sends a replica, the block holds an egress credit.
Flits leave in the order in which they arrived.
A tile's slot comes back five cycles after it was taken (the slot loop), so the slots alone hold a stream to one tile below one flit per cycle only for D under 5.
The credit loop is the longer of the two, and every stream, to one tile or to all, is held to D/6 flits per cycle at most.


Egress
------

The block holds a count of egress credits, zero after reset, and adds one for each pulse on ``egress_credit`` counted from edge R+32 (see `Clocks and resets`_).
It sends a replica only while the count is not zero, and spends one credit for each.
The east router may have at most 31 credits outstanding, granted and not yet used.
``egress_valid`` is high for exactly one cycle for each replica.
A replica of a flit presented in cycle n is presented at the earliest in cycle n+3.
A head that waits only for an egress credit advances at edge n+2 after a pulse in cycle n, so its replica is presented in cycle n+3.
The east router's receive port shares the core reset: a core reset that leaves the east router's credits in place would give the block fewer credits than the east router expects to be used.


Landing descriptors
-------------------

Each tile holds 16 landing descriptors of 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [14:0]
     - base
     - First landing address (in 64-bit words).
   * - [29:15]
     - stride
     - Address step between consecutive words of a row.
   * - [37:30]
     - x count
     - Flits per row; 0 means 256.
   * - [45:38]
     - y count
     - Rows; 0 means 256.
   * - [60:46]
     - row stride
     - Address step between the starts of consecutive rows.
   * - [63:61]
     - spare
     - Ignored.

Each descriptor has a cursor that holds the start of the current row, the flit number n within the row and the row number.
Word k (0 to 3) of the n-th flit of a row lands at address ``row_start + (4n + k) * stride``, modulo 2^15.
After the last flit of a row the next row starts at ``row_start + row_stride``.
After the last row the cursor returns to ``base``.
Row starts wrap modulo 2^15 like word addresses.

A write through the descriptor port stores the descriptor and reloads its cursor: row start = base, n = 0, row = 0.
A core reset clears every descriptor and cursor to zero.
The landing address selects bank ``address[2:0]``, and the bank port carries ``address[14:3]``.

Descriptor port
~~~~~~~~~~~~~~~

``desc_ready`` is high in every cycle in which the tile is out of reset, and low in reset and in the first cycle after it.
After a core reset, ``desc_ready`` is first high in cycle R+21.
A write takes place at each edge at which ``desc_valid`` and ``desc_ready`` are both high.


Scratchpad bank ports
---------------------

Each word is coded with a Hsiao single-error-correcting, double-error-detecting code over 64 data bits.
Check bit i (0 to 7) is the exclusive OR of the data bits j whose column ``H[j]`` has bit i set.
The columns are the 8-bit values of odd weight, taken in this order: data bits 0 to 55 get the 56 values of weight three in increasing numeric order, and data bits 56 to 63 get the first eight values of weight five in increasing numeric order.
So ``H[0] = 0x07``, ``H[1] = 0x0B``, ``H[55] = 0xE0`` and ``H[56] = 0x1F``.
The code word is ``{check[7:0], data[63:0]}``.

A write to bank b takes place at each edge at which ``bank_valid[b]`` is high and ``bank_busy[b]`` is low.
While ``bank_busy[b]`` is high, an offered word, its address and ``bank_valid[b]`` stay unchanged, and ``bank_valid[b]`` may rise while ``bank_busy[b]`` is high.
When ``bank_valid[b]`` is low, ``bank_addr`` and ``bank_data`` for that bank hold the last word written (zero after reset).

A flit lands its four words in one cycle when they address four different banks and none is busy.
Words that share a bank land in word order over several cycles.
Writes to one bank are offered in the order of the flits' arrival at ingress, and within a flit in word order, so a later write to an address overwrites an earlier one.
Writes to different banks keep no order between them.

A flit presented at ingress in cycle n, leaving the queue at once and meeting no conflict or busy bank, offers its words in cycle n+7.
The requirements allow ten cycles.


Spine to tile
-------------

These are the ports of ``mlu_tile`` on its inner edge.
They are internal to the block, but the tile is signed off on its own against them.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Budget
     - Description
   * - ``land_valid``
     - in
     - 1
     - 500 ps
     - A flit is written into a landing entry at this edge.
   * - ``land_data``
     - in
     - 272
     - 500 ps
     - Payload in [255:0], flit bits [335:320] (index, kind, tag) in [271:256].
   * - ``land_free``
     - out
     - 1
     - 550 ps
     - One landing entry was freed; high for one cycle for each entry.
   * - ``rst_n``
     - in
     - 1
     - 500 ps
     - Synchronous reset from a spine register.

The spine keeps a slot counter for each tile, set to D by reset.
It sends a flit to a tile only when the counter is not zero, and takes one from it for each flit.
The tile raises ``land_free`` in the cycle after it reads an entry out to its address stage.
The spine captures it at the end of that cycle and updates its counter at the next edge, so a slot freed by a flit that the spine sent at edge t can be used by a flit that leaves the queue at edge t+5.
A ``land_valid`` with no free entry is a protocol error.
A flit written at edge t can be read at edge t+1 at the earliest, so ``land_free`` follows ``land_valid`` by two cycles when nothing stalls.


Register port
-------------

The register port is a four-phase handshake sampled on rising edges of ``reg_clk``.

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and holds them until it sees ``reg_ack`` high.
2. The block raises ``reg_ack`` at the edge after it samples ``reg_req`` high. A write takes effect at that edge. For a read, ``reg_rdata`` holds the register's value while ``reg_ack`` is high.
3. The requester lowers ``reg_req`` after it sees ``reg_ack`` high.
4. The block lowers ``reg_ack`` at the edge after it samples ``reg_req`` low. A new request may start in the next cycle.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Description
   * - 0x0 to 0x7
     - ``COORDT``
     - [3:0] ``X``, [5:4] ``Y``
     - ``X`` = T mod 4, ``Y`` = T div 4
     - RW
     - Grid coordinate of tile T's core.
   * - 0x8
     - ``ENABLE``
     - [7:0] ``TILE``, [8] ``EGRESS``
     - 0x0FF
     - RW
     - Bit T enables tile T as a member. ``EGRESS`` enables replicas.
   * - 0x9
     - ``STATUS``
     - [0] ``PENDING``
     - 1
     - RO
     - A copy of the map to the core domain is in flight or still owed. A register reset owes a copy, so ``PENDING`` reads 1 until the core domain has acknowledged it.
   * - 0xA to 0xF
     - 
     - 
     - 0
     - RO
     - Read as zero. Writes are acknowledged and ignored.

Unused bits read as zero and ignore writes.

The core domain decodes flits with a shadow copy of ``COORDT`` and ``ENABLE``.
A write to ``COORDT`` or ``ENABLE``, a register reset and the end of a core reset each cause a copy, which is taken from the registers in one ``reg_clk`` cycle and loaded into the shadow in one ``clk`` cycle.
``PENDING`` is set at the edge at which such a copy is owed and cleared once the core domain has acknowledged the last copy, so software that writes the map and then reads ``PENDING`` as zero knows that every flit presented after that read is decoded with the new map.
A core reset sets the shadow to the register reset values with the egress disabled, so no flit is decoded with an unknown map, and no credit is granted until the first copy has arrived.
If the register domain is itself in reset, the copy is sent once it leaves reset.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Descriptor write against a flit that uses that descriptor
     - A flit reads its descriptor and cursor in one cycle, in the cycle before it enters the address stage, and lands all four words with those values. A write at the same edge stores the new descriptor and reloads the cursor after the read. A flit presented at ingress after the cycle in which the write was taken uses the new descriptor. For a flit already inside the block the order is free, but each flit uses either the old descriptor and cursor or the new ones, never a mixture, and once one flit of a tile has used the new descriptor every later flit of that tile does too.
   * - Register write against flits being decoded
     - Each flit is decoded with one whole map, old or new. Flits presented after ``PENDING`` reads zero use the new map. Otherwise the order is free.
   * - Two words of one flit on one bank
     - Both land, in word order, over two or more cycles. If they share an address, the higher word is the one that remains.
   * - Words of different flits on one bank
     - They land in the order of the flits' arrival at ingress.
   * - Core reset alone in mid-traffic
     - Every flit in the block is lost and every bank port drops ``bank_valid`` from cycle K+6 (see `Clocks and resets`_), even one held by ``bank_busy``. The register map is kept. After reset the block grants exactly D credits.
   * - Register reset alone in mid-traffic
     - The registers return to their reset values and are copied to the core domain. No flit already in the block is dropped. Flits are decoded with the old map until the copy arrives. Flits decoded after the copy use the reset map, so until software writes ``COORDT`` and ``ENABLE`` again, a flit for cores at other coordinates has no member, and no replica is sent.
   * - First cycle after a core reset ends
     - The descriptor port takes a write in the first cycle in which ``desc_ready`` is high. The first ``ingress_credit`` is high in cycle R+33 at the earliest, and the first flit may be presented in the cycle after the router sees it. An ``egress_credit`` pulse in cycle R+32 is counted.
   * - First cycle after a register reset ends
     - A request raised in the first cycle after ``reg_rst_n`` rises, or held through the reset, is acknowledged once the register logic leaves reset.


Test
----

With ``test_mode`` high the reset synchronizers are bypassed, so the raw resets act directly, and with ``scan_en`` high every clock gate is open and every flop shifts.
The block has 37 scan chains: ``scan_in[4T+3:4T]`` to ``scan_out[4T+3:4T]`` are tile T's four chains, bits 32 to 35 the spine's four ``clk`` chains and bit 36 the ``reg_clk`` chain.
Shift runs at 10 ns on every clock.
Scan flops have only an inverted output, so a chain may invert the data that it shifts; the inversion of each chain is listed with the chain order in the build.
In functional operation ``scan_en`` and ``test_mode`` are held low and ``scan_out`` is not specified.

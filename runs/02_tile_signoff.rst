Tile sign-off, first full run
=============================

``mlu_tile`` from commit 7fb1367, routed on 8 threads, then the whole ``signoff run signoff/mlu_tile.toml`` on 8 cores (6 minutes 55 seconds).
The only change to the flow since the first pass was the 25 ps minimum input delay on the spine interface.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 63 s
           fail slew/func/SS: 16 pins over; worst u_descriptor_table/g_entry[14].stored_cursor[26]$_SDFF_PN0_/SE 0.3291 ns (at most 0.32)
           fail slew/func/FF: 20 pins over; worst u_descriptor_table/g_entry[14].stored_cursor[26]$_SDFF_PN0_/SE 0.3443 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 65 s
   PASS  ir           2 of 2 items passed, 354 s
   PASS  drc          3 of 3 items passed, 377 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mlu_tile (not signed off): 25 passed; failed: electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (flow)
     - Run 2 (sign-off)
   * - Setup slack, SS
     - +1.8 ps
     - +15.8 ps
   * - Hold slack, worst corner
     - +5.1 ps
     - +1.5 ps (SS)
   * - Hold buffers
     - 3,470
     - 2,928
   * - Placed cells
     - 22,789
     - 22,253
   * - Utilization
     - 55.5%
     - 55.2%
   * - Static IR drop, TT, workload power
     - not run
     - 0.44% (3.05 mV), limit 0.6%
   * - Power, TT, workload
     - not run
     - 10.59 mW
   * - Clock latency and skew, SS
     - not run
     - 251 ps, 45 ps

The minimum input delay on ``land_*`` took 542 hold buffers out of the tile.

Cause of the two misses:

- The 16 slew misses are all SE pins of cursor flops in one descriptor entry, on the scan enable's buffered net.
  The flow repaired slew against its own wire estimate, and the extracted wires load that net about 3% more.
  The next run repairs to 15% under the Liberty limits (``SLEW_MARGIN`` and ``CAP_MARGIN``).
- Hold inside a tile reads a few picoseconds worse in flat timing at the top than alone, and +1.5 ps leaves no room for that.
  The next run repairs hold with a 12 ps margin instead of 6.
- ``record`` fails until a run is recorded into ``runs/signoff.csv``.

Mutant survivors (both levels' benches see the same two in the tile):

- ``u_address_generator.same_bank[3]`` stuck at 0: words 0 and 3 share a bank only when the stride is a multiple of 8, and then words 1 and 2 share it too, so word 3 already waits on word 2.
  No test at the ports can tell the difference.
- ``!rst_n`` stuck at 0 in the enable of a landing entry's clock gate: landing entries hold data only and have no reset, so opening their gate during reset changes nothing at the ports.

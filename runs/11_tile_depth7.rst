Tile at landing depth 7
=======================

The tile from commit feb936a (``LANDING_DEPTH = 7``) through the whole flow on 4 to 5 threads, then the full sign-off on 3 jobs.
The flow's scripts are those of run 6, and no ECO was run on it.
The detailed route took 51 minutes.

Size
----

===================================  ===========  ===========
Figure                               Run 6 (D 6)  Run 11 (D 7)
===================================  ===========  ===========
synthesized cells                    19,522       20,102
flops                                5,401        5,664
placed cells (sign-off)              23,303       24,282
die (um)                             121.176 x    121.176 x
                                     55.620       57.240
die area (um2)                       6,739.8      6,936.1
cell area (um2)                      3,672.2      3,832.6
utilization (``make targets``)       56.4%        57.2%
SLVT share                           19.4%        20.6%
===================================  ===========  ===========

The floorplan script sized the outline from the synthesized netlist as before, so the width stays pin-limited and only the height grew.
The die meets the outline goal of at most 7,150 um2.
Utilization came out 1.2 points above the 56% target, inside the 2 points that ``make targets`` allows, because the tree, repair and hold buffers grew the cell area by 11.6% over the scan netlist against the 10% that the script allows for.
The four chains are 1,416 flops each, exactly the flop count over four.

Timing
------

After global routing the flow's repair left -7.8 ps at SS on ``u_address_gate/u_icg/SE``.
That path starts at ``scan_en``, which the flow times at a 500 ps input delay in one merged set of constraints, while the sign-off modes hold ``scan_en`` at 0 (``func``) or time it at 10 ns (``shift``), so it is no sign-off path.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 361 s
   OPEN  electrical   7 of 13 items passed, 361 s
           fail slew/func/FF: 29 pins over; worst u_bank_crossbar/_09906_/A 0.3363 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 541 s
   PASS  drc          3 of 3 items passed, 860 s
   PASS  goals        1 of 1 items passed, 0 s
   FAIL  record       11 of 19 items passed, 0 s

=====================  ===========  ============
Figure (sign-off)      Run 6        Run 11
=====================  ===========  ============
setup, SS              +23.9 ps     +9.2 ps
hold, worst corner     +4.4 ps      +2.5 ps (FF)
slew pins over, FF     18, 332 ps   29, 336 ps
IR drop                0.42%        0.38%
power                  10.7 mW      11.0 mW
DRC                    0            0
=====================  ===========  ============

Every check passed but the slew, which stays open as in run 6, and the record, which compared the run with run 6's figures.
The pins over the limit are no longer scan enable pins.
All 29 are on one net of the bank crossbar (``u_bank_crossbar/net2084``), which placement repair drives from one BUFx10 into 111 NAND2 and OA211 inputs, so the flow's placement estimate reads its wire too light, as runs 9 and 14 found for the scan enable nets.
The raised placement resistance of ``flow/mlu_tile/wire_rc.tcl`` and the routed ECO address it, and neither ran on this database.

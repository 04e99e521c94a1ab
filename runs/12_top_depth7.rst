Top at landing depth 7
======================

The top from commit ae4d0f8 on the tile of run 11 (D = 7, before its ECO), through the flow on 6 threads, then the full sign-off on 6 jobs.
The flow's scripts are those of run 8: the old clock tree (two trees levelled by delay buffers), the scan enable left to repair, and no ECO.
The detailed route took 48 minutes with no global-route overflow and ended with 0 violations.

.. code-block:: text

   [INFO FLW-0912] Before balancing: spine 462.0 ps, tile pins 370.4 ps, tile insertion 233.5 ps, tiles late by 141.8 ps.
   [INFO FLW-0913] After balancing with 5 buffers: spine 577.8 ps, tile pins 334.0 to 334.9 ps (mean 334.5), tile registers 568.0 ps.

   FAIL  slack        26 of 30 items passed, 165 s
           fail output_setup/func/SS: -0.014564 ns (at least 0), u_spine.u_egress.egress_valid$_SDFF_PN0_/QN to egress_valid; 2 of 5832 endpoints miss
           fail setup/func/SS: -0.040958 ns (at least 0), u_spine.u_ingress_queue.read_pointer[0]$_SDFF_PN1_/QN to u_spine.u_egress.egress_flit[228]$_SDFF_PN0_/D; 29 of 12756 endpoints miss, by 0.5189 ns in all
           fail hold/func/FF: -0.016817 ns (at least 0), u_spine.g_column[3].column_flit[76]$_DFF_P_/QN to u_tile_7/land_data[76]; 485 of 12749 endpoints miss, by 2.64 ns in all
   OPEN  electrical   6 of 13 items passed, 164 s
           fail slew/func/SS: 22 pins over; worst place5095/A 0.4103 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 2541 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s

Results
-------

==========================  ==================  ===========================
Figure (sign-off)           Run 8 (D 6)         Run 12 (D 7)
==========================  ==================  ===========================
setup, SS                   -78.1 ps, 60 ends   -41.0 ps, 29 ends
output setup, SS            met                 -14.6 ps (``egress_valid``)
hold, FF                    -17.3 ps, 578 ends  -16.8 ps, 485 ends
hold, SS                    -3.0 ps             +1.5 ps
shift setup, SS             +4.41 ns            +4.40 ns
slew pins over, SS          30, 390 ps          22, 410 ps
top cells                   19,362              20,686
block cells                 205,786             214,942
spine SLVT share            3.6%                4.0%
power                       100.9 mW            103.9 mW
IR drop (top alone)         1.38%               1.41%
DRC, LVS                    0, pass             0, pass
==========================  ==================  ===========================

The block is 535.680 × 178.740 um (95,748 um2), within the outline goal, and the channels are 10.152 um.
Every other check passed, the mutants (one survivor, as at D = 6) and coverage included.
The setup miss is the same queue-to-egress path as in run 8, smaller because the read pointer and the egress registers came out closer in this tree; its cause and the fix are in run 13.
The hold misses are again the spine's dispatch registers into the tiles' ``land_data`` pins, now worst into tile 7 (column 3), and the flow's estimate reads them 25 to 41 ps optimistic (run 14), against a hold margin of 10 ps in the flow.
``egress_valid`` to its port is a new miss: its register sits with the egress registers west of the keep-out.
The level check fails because the tile's own sign-off (run 11) is not a pass, and the record because the run was compared with run 8's figures.

Not run on this database: the routed ECO, which would repair slew, setup and hold on the extracted wires; the corrected tree of run 13 and the scan enable tree of run 15, which were committed after this run started.

Own checks
----------

``make -k flat-timing ir-maps shift-sim`` on the sign-off outputs of runs 12 and 11 (the tile before its ECO), and ``make targets``:

.. code-block:: text

   FAIL  setup at func SS: WNS -41.0 ps, 87 endpoints
   FAIL  hold at func FF: WNS -23.6 ps, 3881 endpoints
   REFERENCE func SS all 582.9 spine 572.2 tiles 584.0
   REFERENCE func FF all 373.6 spine 351.1 tiles 376.1
   IR MAPS PASS
   shift simulation: PASS
   ok    placed cells in all: 214998 (8 x 24289 + 20686)

Flat setup fails on the 29 spine paths above, 57 port-to-tile paths (-19.3 ps) and one spine-to-port path (-2.8 ps).
Flat hold fails at FF on 3,881 spine-to-tile paths in both modes.
The tiles' registers arrive 12 ps after the spine's at SS and 25 ps at FF, from the balance to the midpoint of the view's clock-tree paths that run 13 replaces.
The IR maps pass with the worst instance ``u_tile_4`` on VSS at 2.24% at 1.25 times peak, and the spine at 1.60%.
The shift simulation and ``make targets`` read the tile's netlist after its ECO (run 16), whose 7 buffers sit on bank crossbar nets, while the top was built with the tile's views from before it.


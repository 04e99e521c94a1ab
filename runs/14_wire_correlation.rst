Flow wire estimates against the sign-off extraction
===================================================

We compared the flow's two wire estimates with the extracted SPEF that sign-off times, on the routed top of run 8 and the routed tile of run 6.
The estimate after global routing (``estimate_parasitics -global_routing``) and the placement estimate (``estimate_parasitics -placement``) were made with the platform's ``setRC.tcl`` and the tree step's ``set_wire_rc -clock -layer M5`` of each level.
The routed databases hold no global routes, and the router leaves routed nets alone, so the routes were made again on each level's ``5_1_grt.odb`` with the flow's layers, adjustment and arguments, and kept as segments.
That database holds the same netlist and placement as the one sign-off extracted (the script compares them).
Every set of parasitics was timed in the functional mode with sign-off's libraries and SDC, setup at SS and hold at FF, with the SPEF read before and after the SDC.
The session on sign-off's SPEF gives sign-off's own figures exactly: -78.134 ps setup and -17.339 ps hold at the top, +23.922 ps and +4.849 ps in the tile.

``make wire-correlation CORRELATION_TILE_RUN=build/mlu_tile_r6 CORRELATION_TOP_RUN=build/mlu_r8`` (fragment ``scripts/correlation.mk``, 3 threads) made the figures below, in ``build/correlation/correlation.txt``.
The other value sets in the second table were timed by the same sessions with ``CORRELATION_RC_<level>`` pointed at their files.

What differs
------------

* Resistance. OpenRCX takes each layer's resistance per micron from the platform's extraction rules, and ``setRC.tcl`` is higher on the lower layers (M2 by 1.55 times, M3 to M5 by 1.03 to 1.16 times). Cuts are the same in both (17.2 ohm on V1 to V3, fitted at 17.4 ohm per via).
* Capacitance. Coupling is 52 to 53% of the extracted wire capacitance, so a wire's capacitance depends on its neighbours more than on its layer. At the top the long M4 nets range from 0.124 to 0.236 fF/um (10th to 90th percentile) against 0.189 in ``setRC.tcl``. The clock trunks sit at the low end (0.12 to 0.13) and the data net of the worst setup path above that range (0.25). The long vertical runs of the top are light on M3 and M5 (0.098 and 0.094 fF/um against 0.154 and 0.172).
* Routes. The global router puts twice as much wire on M2 as the detailed router in the tile (49.1 against 24.1 mm) and makes the high-fanout nets longer (the read pointer's 41-pin buffer net is 127 um against 93 um). Over all nets the estimate after global routing is pessimistic, with extracted over estimated totals of 0.87 to 0.92 in capacitance and 0.80 to 0.83 in resistance at both levels.
* Clock wires. With the tree step's M5 values the placement estimate clocks the registers 14 ps late on average in the tile (7 to 21 ps) and 5 ps late at the top (-13 to +46 ps). Values fitted to the clock nets' totals read the clock later at both levels (21 ps in the tile, 18 ps at the top, up to 71 ps), so the M5 setting stays.
* Scan enable. Over the tile's 133 nets that drive SE pins the extracted resistance is 1.50 times the placement estimate (361 against 241 kohm summed), and the Elmore delay of the longest is up to 3 times (``net6361`` 12.6 against 4.0 ps). The estimate after global routing reads the same nets 1.78 times too resistive.

Why the top reads optimistic
----------------------------

The estimates are pessimistic net by net, yet they read the top's worst paths better than sign-off, because the error is in the skew.
On the worst setup path the estimate after global routing clocks the capture register 64 ps late and the launch register 11 ps late, and gets the data 23 ps early.
These lines are from ``report_checks -format full_clock_expanded`` in sessions set up the same way, first on sign-off's SPEF and then on the estimate:

.. code-block:: text

        3   43.2  145.2   91.3 1358.4 v place5809/Y (BUFx3_ASAP7_75t_L)
        2   17.9   29.7   32.3 1285.9 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        2   17.5   30.0   43.9 1329.8 ^ clkbuf_leaf_2_clk/Y (BUFx12_ASAP7_75t_L)
        2    9.3   15.0   27.5 1357.4 ^ wire6804/Y (BUFx12f_ASAP7_75t_SL)
                   20.4    0.9 1498.4 ^ u_spine.u_egress.egress_flit[238]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                -78.1   slack (VIOLATED)

        3   32.8  111.3  122.4 1409.0 v place5809/Y (BUFx3_ASAP7_75t_L)
        2   28.2   38.3   38.9 1302.1 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        2   29.2   43.5   62.3 1364.4 ^ clkbuf_leaf_2_clk/Y (BUFx12_ASAP7_75t_L)
        2   18.3   22.3   35.9 1400.3 ^ wire6804/Y (BUFx12f_ASAP7_75t_SL)
                   21.2    1.3 1562.0 ^ u_spine.u_egress.egress_flit[238]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                 -1.7   slack (VIOLATED)

The three clock nets run 139, 134 and 82 um on M4, and their extracted loads are 37 to 49% below the estimate's.
The data net after ``place5809`` runs 149 um on M4 at 0.25 fF/um, and its extracted load is 32% above the estimate's.
Across the top the estimate clocks the egress registers 64 ps late on average, the column registers 46 ps and the queue 16 ps.
Hold is read 25 to 41 ps optimistic on all of the worst 300 endpoints for the same reason, with the column registers launching late and the tile pins capturing nearly on time.
No value per layer can be light for the clock trunks and heavy for the data nets on the same M4.

Fix
---

We timed six sets of layer values against the worst 300 setup and hold endpoints.
The extraction's own values made the top's setup read further from sign-off, because they take away the per-net pessimism that had partly covered the skew error.
Only a least-squares fit to the worst paths themselves brought the top closer, and it did so by raising M3 resistance 30% and lowering M4 resistance 30% from the platform's, away from the extraction, while reading the clock 51 ps late, so we do not use it.
The layer values therefore stay the platform's at both levels.

.. list-table:: Estimate after global routing minus sign-off over the worst 300 endpoints, mean / most (ps)
   :header-rows: 1

   * - Layer values
     - Top setup
     - Top hold
     - Tile setup
     - Tile hold
   * - Platform (kept)
     - 56.8 / 212.0
     - 35.8 / 40.7
     - 3.3 / 37.6
     - 0.9 / 8.5
   * - Extraction's R, extracted C per layer over detailed routes
     - 102.0 / 222.5
     - 25.9 / 31.6
     - 12.9 / 63.7
     - 1.1 / 9.7
   * - Extracted R and C per layer over global routes
     - 104.0 / 220.1
     - 23.6 / 31.8
     - 9.3 / 43.1
     - 0.8 / 10.3
   * - Extraction's R only
     - 87.4 / 224.8
     - 37.3 / 42.3
     - not run
     - not run
   * - Extracted C only
     - 73.3 / 211.5
     - 25.0 / 33.3
     - not run
     - not run
   * - Least squares to the worst paths, within 30%
     - 17.5 / 145.2
     - 28.3 / 37.2
     - not run
     - not run

The tile's placement estimate gets 1.42 times the platform's signal resistance (0.0458 kohm/um) in ``flow/mlu_tile/wire_rc.tcl``, to be sourced after ``setRC.tcl``.
That is the ratio of extracted to estimated resistance summed over all of the tile's signal nets, and it raises the estimate of the scan-enable nets' summed resistance from 67% to 85% of the extraction.
With it the tile's placement estimate reads setup 15.1 ps optimistic on average instead of 25.3 ps, and its worst five within 14 ps, four of them on the pessimistic side.
The same kind of fit at the top (signal 0.91 times in resistance) made setup read worse (102.1 ps against 72.6 ps on average), so the top has no file.

Before and after
----------------

Slack in ps. The corrected estimate after global routing is the platform's at both levels, so it is not repeated.

.. list-table:: Top (``mlu``, run 8), worst five by sign-off
   :header-rows: 1

   * - Check
     - Endpoint
     - Sign-off SPEF
     - Global-route estimate
     - Placement estimate
   * - setup SS
     - ``u_egress.egress_flit[238]``
     - -78.1
     - -1.7
     - 11.9
   * - setup SS
     - ``u_egress.egress_flit[240]``
     - -71.1
     - 38.4
     - 13.1
   * - setup SS
     - ``u_egress.egress_flit[14]``
     - -70.6
     - 49.1
     - 91.4
   * - setup SS
     - ``g_column[3].column_flit[36]``
     - -66.1
     - 84.2
     - 106.2
   * - setup SS
     - ``u_egress.egress_flit[1]``
     - -61.3
     - 91.3
     - 88.4
   * - hold FF
     - ``u_ingress_queue.g_entry[3].stored_data[266]/SI``
     - -17.3
     - 18.2
     - 13.4
   * - hold FF
     - ``u_tile_5/land_data[92]``
     - -13.9
     - 25.7
     - 15.9
   * - hold FF
     - ``u_tile_5/land_data[148]``
     - -13.8
     - 22.0
     - 11.8
   * - hold FF
     - ``u_ingress_queue.g_entry[2].stored_data[254]/SI``
     - -13.6
     - 17.7
     - 13.5
   * - hold FF
     - ``u_tile_5/land_data[160]``
     - -12.6
     - 22.7
     - 12.7

.. list-table:: Tile (``mlu_tile``, run 6), worst five by sign-off
   :header-rows: 1

   * - Check
     - Endpoint
     - Sign-off SPEF
     - Global-route estimate
     - Placement estimate
     - Placement, corrected
   * - setup SS
     - ``g_bank[5].u_skid_gate/u_icg/ENA``
     - 23.9
     - 27.0
     - 33.7
     - 16.7
   * - setup SS
     - ``g_bank[6].u_output_gate/u_icg/ENA``
     - 26.1
     - 25.2
     - 31.0
     - 13.0
   * - setup SS
     - ``g_entry[12].u_descriptor_gate/u_icg/ENA``
     - 26.7
     - 23.9
     - 23.7
     - 18.4
   * - setup SS
     - ``g_entry[9].u_cursor_gate/u_icg/ENA``
     - 29.3
     - 33.7
     - 43.7
     - 37.6
   * - setup SS
     - ``g_bank[6].u_skid_gate/u_icg/ENA``
     - 30.0
     - 32.1
     - 35.9
     - 17.8
   * - hold FF
     - ``g_entry[5].stored[130]/SI``
     - 4.8
     - 8.1
     - 8.1
     - 7.9
   * - hold FF
     - ``g_entry[2].stored[146]/SI``
     - 5.3
     - 8.1
     - 9.5
     - 9.2
   * - hold FF
     - ``g_entry[4].stored[117]/D``
     - 5.4
     - 8.3
     - 9.7
     - 11.0
   * - hold FF
     - ``g_entry[13].stored_descriptor[4]/SI``
     - 5.6
     - 9.1
     - 8.5
     - 9.3
   * - hold FF
     - ``g_entry[4].stored_cursor[26]/SI``
     - 5.8
     - 14.2
     - 10.3
     - 10.1

.. list-table:: Extracted over platform per micron, fitted over the detailed routes of nets of 2 um or more
   :header-rows: 1

   * - Layer
     - R, tile
     - R, top
     - C, tile
     - C, top
   * - M2
     - 0.66
     - 0.64
     - 1.04
     - 0.91
   * - M3
     - 0.87
     - 0.86
     - 0.98
     - 0.63
   * - M4
     - 0.87
     - 0.89
     - 1.00
     - 0.96
   * - M5
     - 0.90
     - 0.97
     - 0.69
     - 0.55
   * - M6
     - 0.95
     - 0.97
     - 1.14
     - 1.16

Margins
-------

The flow should carry what its estimates read better than sign-off over the worst 300 endpoints:

.. list-table:: Most, and 95th percentile (ps)
   :header-rows: 1

   * - Level
     - Setup after global routing
     - Hold after global routing
     - Setup before routing
     - Hold before routing
   * - Tile
     - 37.6 / 35.5
     - 8.5 / 3.2
     - 97.3 / 88.8
     - 8.0 / 4.4
   * - Top
     - 212.0 / 130.7
     - 40.7 / 40.1
     - 172.2 / 130.1
     - 32.1 / 30.9

In the tile 196 of the 300 worst setup endpoints start at ``rst_n``, and these carry all of the setup residual above 6 ps.
The other 104 agree within -9.0 to +6.0 ps after global routing, and every hold endpoint within 10 ps, which the tile's hold margin of 8 ps nearly covers.
At the top the hold margin would have to be 41 ps instead of 10 ps.
A setup margin of 212 ps is not a usable figure, so the top's setup must be judged and repaired on extracted parasitics, as the ECO stage does.

Not checked
-----------

* The shift mode, setup at FF and hold at SS.
* A flow run with ``flow/mlu_tile/wire_rc.tcl``. The tile's SE slews at FF were not compared, so it is not shown that the correction removes the sign-off slew misses.
* The flow's own incremental global routes after repair. The routes were made again from the database after global routing, with 168,959 vias at the top against the flow's 167,136 before its repair.
* Whether the least-squares set holds on another layout. It was fitted to this one.
* The Elmore delays per net count wire only, with coupling taken to ground, and the per-layer fits leave out M1 and M7, which carry too little wire.

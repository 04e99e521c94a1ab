Top clock tree through the spine's gates
========================================

A study on run 8's placed database (D = 6, tile run 6 views), CTS and global route by the flow, then detailed route, extracted with the platform's RCX rules and timed in sta.
It is not a sign-off run.

Cause
-----

The tree builder put the 14 clock gates on one tree and the 108 ungated spine registers on a second, and levelled the two with a chain of 10 delay buffers on the ungated side against about 470 um of M4 trunk on the gated side.
The extraction gives that trunk about 0.13 fF/um against the platform's 0.19, so the flow read the egress registers 94 ps after the queue's read pointer after global route, and sign-off read them 30 ps before it.
The two trees part just after the root, so the common path leaves only about 25 ps of pessimism removal.
The gates themselves sit within 1 to 12 um of their registers' centroid (the egress clone 34 um), so their placement is not the cause.

Fix
---

``flow/mlu/pre_cts.tcl`` puts the ungated registers behind one buffer (``clk_ungated_root``) at their centroid, so the tree builder builds a single tree over the gates and that buffer, and both sides are mostly cells.
``flow/mlu/post_cts.tcl`` balances the tile branch against the tile registers' mean arrival, which ``flow/mlu_tile/views.tcl`` now writes beside each routed view (``mlu_tile_<corner>.arrival``), instead of the midpoint of the view's earliest and latest clock tree path (230.9 ps against a mean of 240.6 ps in run 6).
The views are written with the clock slew that the top's tile branch delivers (40, 35 and 30 ps at slow, typical and fast), because at zero slew they read hold on ``land_data`` 7 ps better than flat timing.
The last delay buffer is tried in other sizes, and the fast corner's remaining error is reported (FLW-917).
``scripts/flat_timing.tcl`` reports the reference it counts from (all registers, spine alone, tiles alone) and the worst path of each class.

Before and after
----------------

Clock arrivals in ps (mid, and late or early as named) and the 60 queue-to-egress endpoints of run 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 CTS
     - Run 8 global route
     - Run 8 sign-off
     - New CTS
     - New global route
     - New, routed
   * - read pointer, mid / late
     - 563 / 597
     - 573 / 607
     - 563 / 596
     - 553 / 592
     - 638 / 683
     - 516 / 553
   * - egress mean, mid / early
     - 571 / 533
     - 666 / 621
     - 532 / 496
     - 552 / 515
     - 682 / 636
     - 506 / 471
   * - egress minus read pointer
     - +8
     - +94
     - -30
     - -1
     - +44
     - -10
   * - worst of the 60 endpoints
     - +11.9
     - +42.2
     - -78.1
     - +1.4
     - +2.1
     - -73.1 (10 failing)

The gap between the flow's view and the extraction fell from 124 to 54 ps, so the flow's repair now acts on these paths, and run 8's worst path meets (+42.8 ps).
Twenty-two egress endpoints still fail, worst ``egress_flit[23]`` at -73.1 ps: clock-to-output, the 6:1 head select of 336 bits behind about 245 ps of buffering from the read pointer (x about 80 um) and some 440 um of wire to the egress register (x 420 to 530 um) take about 970 ps against 951 ps available.
Even with no skew the path is about 20 ps short, so the head select needs an RTL change: a head register loaded at E1 (straight from ingress when the queue is empty) starts the E2 path at a register, for 336 flops and no added cycle.
Delaying the egress gate's clock on purpose is no way out, because ``egress_flit[303]`` to its output port is at -1.0 ps.

Flat timing on the routed study (own extraction, functional mode only, before any ECO):

=========================  ==========  =========================
Figure                     Run 8       New tree
=========================  ==========  =========================
SS setup                   -78.1       -73.1
SS port to tile setup      -28.7       -25.3
FF hold                    -20.6       -27.4 (2,721 endpoints)
tiles late at SS / FF      3.5 / 18.9  32.9 / 16.4
=========================  ==========  =========================

The new tree leaves the spine's mean arrival 33 ps below the flow's estimate at SS, so the tiles are late by that much.
That is a wire-model error of the flow, to be removed with the corrected wire values before the balance or a rebalance of the delay chain after routing.

What was not run
----------------

The new balance ran through CTS only; the routed study used the old balance.
Shift mode, the ECO stage and the sign-off command were not run on the study.
Options tried and dropped: ``-no_insertion_delay -balance_levels`` left the ungated registers about 200 ps early, fitting the clock-wire R and C to the extraction during CTS increased the skew, and a shorter tile-branch span (75 um) made the balance worse.
The port-to-tile -28.7 ps flat is ``scan_in[12]`` to a tile's scan input timed in functional mode; it reads +91.6 ps with the views, and of the difference about 12 ps comes from clock slew and 44 ps from data slew, while some 60 ps is not yet explained.

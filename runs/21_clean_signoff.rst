One unbroken make signoff
=========================

Run 21 is one ``make -k signoff TILE_CORES=8 TOP_CORES=8`` at commit 569ad1e, in a fresh clone with an empty ``build/``, on a machine that held no earlier build.
It is the step that run 20 left out: there the tile went on from its ECO after a fix, and the targets of ``make signoff`` were run one by one.
Nothing that the flow reads changed between 40ceb7b (run 20) and 569ad1e, which adds only documents and the run record.
The make ran from 02:50 to 10:07 UTC without a stop and without help, and exited with status 0.

Tile
----

The tile's flow, its ECO and both sign-off runs gave the same figures as run 20, to the last digit that the reports print:

.. code-block:: text

   ECO: 5 new cells, 1 resized (0 of them shifted), 0 placed cells moved
   ECO: slow setup -0.0 ps before, 4.9 ps after
   ECO: fast hold 4.4 ps before, 5.4 ps after
   ECO: 0 slew and 0 capacitance misses after routing
   SIGNOFF PASS mlu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/mlu_tile.toml --release`` (the second step of ``make signoff-tile``) also gave SIGNOFF PASS.
With thread counts pinned, the flow repeats exactly from an empty ``build/`` on another machine.
Detailed routing took 71 minutes at 8 threads (from 03:06 to 04:17), and the whole tile with its two sign-off runs 2 h 31 min.

Top
---

The top started at 05:16, once the tile's release run had passed, and repeated run 20 step by step.
The tree step levelled the tile pins at 334.1 to 335.0 ps against a spine of 579.8 ps (SS), and hold repair put in 8,853 buffers after the tree and 269 after global route.
Detailed routing took 102 minutes at 8 threads and ended with 0 violations after 17 optimization passes (61 were left from the 8th to the 10th).
The ECO made the same moves as in run 20:

.. code-block:: text

   ECO: tile_clock_0_3 at 316.5 ps, 21.0 ps early, 1 delay buffers
   ECO: clk_ungated_root_2's registers +57.0 ps from the spine's mean, 1 delay buffers removed, +31.9 ps after
   ECO: 1582 new cells, 1 resized (1 of them shifted), 0 placed cells moved
   ECO: slow setup 1.1 ps before, 9.2 ps after
   ECO: fast hold -3.2 ps before, 6.7 ps after
   ECO: 0 slew and 0 capacitance misses after routing

Sign-off of the top (08:24 to 09:15):

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
   SIGNOFF OPEN mlu (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

The open item is the port-buffer 'tool:' row, tried again: ``6064 ports meet logic with no buffer or pad between``, which are the 8 x 758 ``tileT_*`` ports that meet a hardened tile's pin.
``record`` passed against the figures that run 20 wrote into runs/signoff.csv, so nothing moved by 2%.
The bench ran on the synthesized and the final netlists of both levels (``gatesim``, each of the twelve tests from three random register states and from all ones).

Results
-------

===================================  ====================  ====================
Figure                               Tile, run 21          Top, run 21
===================================  ====================  ====================
setup, func SS                       +4.7 ps               +9.3 ps
hold, FF                             +5.4 ps               +6.7 ps
port skew, SS                        23.2 ps               33.2 ps
placed cells                         24,403                28,183
cells in all                                               223,407
utilization                          57.4%
IR drop at the workload's power      0.41%                 1.41%
power                                11.0 mW               106.8 mW
DRC, LVS                             pass                  pass
===================================  ====================  ====================

Every figure equals run 20's.

The project's own checks, as ``make signoff`` ran them after the top's sign-off:

* ``make targets``: all pass (tile SLVT 20.6%, spine SLVT 3.8%, channels 10.152 um, 223,407 cells).
* ``make shift-sim``: passes on all 37 chains (tile chains 1,416, spine chains 1,301 and 1,302, ``reg_clk`` chain 139).
* ``make flat-timing``: passes in both modes at both corners, worst setup +8.1 ps at SS (``tile4_desc_valid`` into a cursor clock gate) and worst hold +4.7 ps at FF (a dispatch register into a tile 1 landing entry), as in run 20.
* ``make ir-maps``: passes, worst ``u_tile_4`` VSS at 2.28% of 3% at 1.25 times peak, spine 1.71%.

Hand-off and release, run beside the make on the same databases:

* ``signoff run signoff/mlu.toml --release`` (08:24 to 09:34): ``SIGNOFF FAIL mlu (not signed off): 29 passed; failed: electrical``. The port-buffer 'tool:' item fails under the release bars, and ``record`` passed against the committed runs/signoff.csv.
* ``make handoff``, ``make handoff-check``, ``make handoff-check-bad`` and ``make handoff-ports``: pass, with 62 read-back checks, both damaged copies refused, and the same port differences as run 20 (the model up to 52.8 ps optimistic at SS with the derates).

Of the 8,853 hold buffers that the tree step put in, 2,888 sit on ``ingress_flit`` (8.6 a bit) and 5,549 after spine registers.
The ingress share follows from the input budget, which counts from the spine's mean register arrival: the 5% early and late derates act on the whole tree of 380 to 580 ps, which the port path does not share, and the flow adds 20 ps of input margin.

Not run
-------

The four-state run read the RTL only, and ``make signoff`` did not yet run it on the netlists.
The cause of the tile branch's and the ungated groups' drift between the tree step's estimate and the extracted wires is still not found; the ECO hook corrects both after routing, with the same moves as in run 20.
The Makefile gave the top's floorplan no prerequisite on the tile's views, so ``make signoff`` was run without ``-j``.

Afterwards
----------

Two changes followed, neither of which touches what the flow or the sign-off command reads:

* The Makefile runs its targets one at a time, also under ``-j``, and the top's synthesis now waits for the tile's views (b53a55a).
* ``make four-state-netlists`` runs the four-state bench on the synthesized and final netlists of both levels, with cell models written from Liberty. On run 21's databases it passed on both netlists in 2.6 minutes, with the same lines as the RTL run:

  .. code-block:: text

     final: flit offered to tile 0 banks 00001111 at 246.50 ns, after edge R+238
     final: credits granted 8
     final: PASS  four-state: no unknown control output in 672 cycles of clk from edge R+24

  ``make four-state-netlists-bad`` gives the final top netlist an undriven input on the buffer that drives ``ingress_credit``, and the run flagged it (``ingress_credit = z at 33.00 ns``).

``signoff run signoff/mlu.toml --only electrical`` was run once more on run 21's top with signoff 1.6d, and the port-buffer item failed in the same way (6064 ports).

``make -k signoff TILE_CORES=8 TOP_CORES=8`` was then run again at 5a5c49b in the same checkout, with run 21's databases in ``build/``, from 10:59 to 12:59 UTC, exit status 0.
Every flow stage was up to date, so the make ran the sign-off command at both levels and the project's own checks, and the top's release run and the hand-off targets ran beside it as before:

.. code-block:: text

   SIGNOFF PASS mlu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (also --release)
   SIGNOFF OPEN mlu (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL mlu (not signed off): 29 passed; failed: electrical; ...   (--release)

Every figure equals run 21's: top setup +9.3 ps and hold +6.7 ps at FF, flat timing +8.1 ps setup at SS and +4.7 ps hold at FF, IR maps, targets and all 37 chains pass, ``four-state-netlists`` passes on both netlists, and the hand-off read-back gives 62 passes with both damaged copies refused.

Setup repair in the top ECO, tile pin transition and ungated groups
===================================================================

Both levels built from an empty ``build/`` in a second checkout, with the Makefile's targets in the order of ``make signoff`` and flow threads pinned at 8 at both levels (sign-off at 8).
The tile's run started at commit 1f1abcd.
The ECO script, the tile's view script and the top's ECO settings changed while its detailed route ran (06fd335, 063daaf), and its first ECO stopped with RSZ-0074 (below), so the checkout was taken to 40ceb7b and ``make signoff-tile`` went on from the ECO.
No file that the tile's flow reads before its ECO changed between those commits, so the tile is the one that 40ceb7b builds.
The top was built at 40ceb7b from synthesis on.

Changes
-------

* The top ECO repairs setup again, to 10 ps and without buffer removal. In run 19 setup repair stopped with GRT-0703 at its first move, a buffer removal, in five rounds; on run 19's database without buffer removal it ran through, and two VT swaps took the ingress paths from -1.7 to +11.9 ps on the ECO's own estimate.
* The tile views give every signal input a transition limit of 150 ps. Their setup and hold are scalars taken at a sharp edge, and in run 19 the top delivered up to 700 ps of slew to the far tiles' ``scan_in`` and ``land_valid`` pins, where flat timing read 80 to 102 ps worse than the top.
* The top ECO's balance hook takes delay buffers out ahead of an ungated group that arrives more than 15 ps after the spine's mean. In run 19 the tree builder's buffers put one group (ten registers, ``ingress_loaded`` among them) about 50 ps late on the extracted wires, which was the port skew miss.
* The ECO sets the placement estimate and the extracted values again before slew repair (40ceb7b, after the tile's first ECO below).

A full ECO round on a copy of run 19's routed database with 063daaf's scripts ran through and passed its own checks, which no round of run 19 had done:

.. code-block:: text

   ECO: clk_ungated_root_1's registers +49.3 ps from the spine's mean, 2 delay buffers removed, -3.5 ps after
   ECO: clk_ungated_root_4's registers +38.6 ps from the spine's mean, 1 delay buffers removed, +12.5 ps after
   ECO: 2119 new cells, 11 resized (5 of them shifted), 0 placed cells moved
   ECO: slow setup 3.7 ps before, 2.7 ps after
   ECO: fast hold -22.1 ps before, 12.2 ps after
   ECO: 0 slew and 0 capacitance misses after routing

That copy was not finished or signed off.

Tile
----

The first ECO stopped in slew repair after timing repair had put in two hold buffers:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_descriptor_table/_10505_/Y' and net 'u_descriptor_table/_06054_' at grid (75525, 25365): found route to 1 pins, expected 4

Timing repair's incremental routes leave the resizer on global-route parasitics, and this net's held wire was not fully read back by the global route.
With the estimate set again before ``repair_design`` the ECO ran through:

.. code-block:: text

   ECO: slow setup -0.0 ps before, 4.9 ps after
   ECO: fast hold 4.4 ps before, 5.4 ps after
   ECO: 0 slew and 0 capacitance misses after routing
   SIGNOFF PASS mlu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/mlu_tile.toml --release`` on the same tile also gave SIGNOFF PASS.
Up to its route the tile is the same as run 19's (same mean register arrivals of 245.2, 181.5 and 144.7 ps at SS, TT and FF).

Top
---

The tree step levelled the tile pins at 334.1 to 335.0 ps against a spine of 579.8 ps (SS), as in run 19.
With the tile pins' transition limit, placement repair buffered 10 nets (6 in run 19) and global-route repair 14.
The flow repaired hold with 8,853 buffers after the tree and 269 after global route.
Global route had no overflow and detailed route ended with 0 violations.

This time the tile branch came out early on the extracted wires, so the spine's chain was not lengthened, and three columns got one delay buffer each.
The ungated groups came out between 23 ps early and 57 ps late, and the hook took one buffer out ahead of two of them:

.. code-block:: text

   ECO: tile clock pins due at 337.5 ps (spine registers less 245.2 ps inside the tile)
   ECO: tile_clock_0_3 at 316.5 ps, 21.0 ps early, 1 delay buffers
   ECO: tile_clock_0_0 at 332.5 ps, 5.1 ps early, 0 delay buffers
   ECO: clk_ungated_root_6's registers +22.2 ps from the spine's mean, 1 delay buffers removed, -0.2 ps after
   ECO: clk_ungated_root_2's registers +57.0 ps from the spine's mean, 1 delay buffers removed, +31.9 ps after
   ECO: 1582 new cells, 1 resized (1 of them shifted), 0 placed cells moved
   ECO: slow setup 1.1 ps before, 9.2 ps after
   ECO: fast hold -3.2 ps before, 6.7 ps after
   ECO: 0 slew and 0 capacitance misses after routing

Setup repair made one VT swap, and hold repair put in 1,127 buffers.
The ECO passed its own checks, so ``make top-final`` ran through to GDS without help, for the first time since the ECO stage was added.

The first sign-off run failed ``slack`` and ``clocks`` only because nothing failed any more under the pending rows for setup and port skew:

.. code-block:: text

   fail pending/setup/*: nothing fails under the pending row mlu:slack:setup/*: remove the row
   fail pending/port_skew/*: nothing fails under the pending row mlu:clocks:port_skew/*: remove the row
   SIGNOFF FAIL mlu (not signed off): 26 passed; failed: slack, clocks; open: electrical, record; not applicable: frozen, antenna, rebuilt, faults

Both rows were removed, and so was the record row, since the top was then recorded from this run with ``signoff run --record``.
``levels`` now passes, since the tile's release run passes.

Results
-------

===================================  ====================  ====================  ====================
Figure                               Tile, run 19          Tile, run 20          Top, run 20
===================================  ====================  ====================  ====================
setup, func SS                       +9.0 ps               +4.7 ps               +9.3 ps (run 19: -4.6 ps)
hold, FF                             +5.4 ps               +5.4 ps               +6.7 ps (run 19: +11.3 ps)
port skew, SS                                                                    33.2 ps (run 19: 50.8 ps)
clock pin slew, TT                                         26.6 ps               33.1 ps
clock latency, SS (sign-off)                               255.3 ps              589.5 ps
placed cells                         24,403                24,403                28,183
cells in all                                                                     223,407
utilization                          57.4%                 57.4%
IR drop at the workload's power      0.41%                 0.41%                 1.41%
power                                11.0 mW               11.0 mW               106.8 mW
DRC, LVS                             pass                  pass                  pass
===================================  ====================  ====================  ====================

The project's own checks on this run:

* ``make targets``: all pass (tile SLVT 20.6%, spine SLVT 3.8%, channels 10.152 um, 223,407 cells).
* ``make shift-sim``: passes on all 37 chains (tile chains 1,416, spine chains 1,301 and 1,302, ``reg_clk`` chain 139).
* ``make ir-maps``: passes, worst ``u_tile_4`` VSS at 2.28% of 3% at 1.25 times peak, spine 1.71%.
* ``make flat-timing``: passes in both modes at both corners. Worst setup +8.1 ps at SS (``tile7_desc_valid`` and ``tile3_desc_valid`` into a cursor clock gate), worst hold +4.7 ps at FF (a dispatch register into a tile 1 landing entry). Run 19's misses from ``scan_in[13]`` and ``land_valid[7]`` are gone. The flat reference is 578.2 ps at SS, with the tiles' registers 12.5 ps before the spine's (577.0 against 589.5 ps), and 369.1 ps at FF (tiles 13.7 ps before).

.. code-block:: text

   mode   corner check     WNS ps      TNS ps violating
   func   SS     setup        8.1         0.0         0
   func   SS     hold        18.4         0.0         0
   shift  SS     setup     4384.5         0.0         0
   shift  SS     hold        18.4         0.0         0
   func   FF     hold         4.7         0.0         0
   shift  FF     hold         4.7         0.0         0
   FLAT TIMING PASS

Hand-off and record
-------------------

``make handoff``, ``make handoff-check``, ``make handoff-check-bad`` and ``make handoff-ports`` ran on this run's views and passed.
Every view was read back (62 checks), the block GDS holds the eight tiles equal to the tile GDS, and the damaged copies (a cut SPEF, a bump given the other net) were refused:

.. code-block:: text

   PASS  gds: mlu.gds, top cell mlu of 535.68 x 178.74 um as in mlu.lef, 8 mlu_tile placed as in mlu.v, each equal to mlu_tile.gds in its 171 cells
   FAIL  mlu SS func: mlu_bumps.csv: bump VDD_0_0 (VSS) covers 4 VDD pins of mlu.lef

The block model reads the ports up to 52.8 ps optimistic at SS with the derates (``ingress_flit`` setup) and within 15 ps without them, except ``scan_out`` and the output hold arcs (the integration notes give the table).

``signoff run signoff/mlu.toml --record`` then wrote the top's figures into runs/signoff.csv, which had held run 8's:

.. code-block:: text

   SIGNOFF OPEN mlu (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run signoff/mlu_tile.toml --release`` passed on the tile.
``signoff run signoff/mlu.toml --release`` on the top gave ``SIGNOFF FAIL mlu (not signed off): 28 passed; failed: electrical, record``: the port-buffer 'tool:' item fails under the release bars, and ``record`` failed because the release run's checkout still held run 8's runs/signoff.csv. It was not run again against the recorded file.

Not run
-------

``make signoff`` did not run unbroken: the tile went on from its ECO after the RSZ-0074 fix, and the driver ran the targets of ``make signoff`` one by one.
The ECO'd copy of run 19 was not finished or signed off.
The cause of the tile branch's and the ungated groups' drift between the tree step's estimate and the extracted wires is still not found; the ECO hook corrects both after routing.

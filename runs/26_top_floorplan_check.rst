Top floorplan check on the released layout
==========================================

Run 26 rebuilds release 1.0.1's databases from an empty ``build/`` on a new machine and runs the top's floorplan and scan check (``scripts/check_floorplan.py top``) on the final routed top for the first time.
Until commit 9b8d8b0 no target ran that check: ``make signoff`` and ``make ci`` called only the tile's, and the top's target read the placed database, where no signal is routed.
The check also could not read a routed wire, because it called ``dbWire.getShapes``, which the installed OpenROAD does not have.
It now reads each net's segments and vias through ``dbWirePathItr``.

Commands, at commit 9b8d8b0 in ``/work/main``, with the default thread counts (8 for the tile's and the top's flow):

.. code-block:: text

   make tile-abstract tile-models
   signoff run signoff/mlu_tile.toml -j 8 --out build/signoff/mlu_tile                  # beside make top-final
   signoff run signoff/mlu_tile.toml -j 8 --release --out build/signoff/mlu_tile_release
   make top-final
   make top-check top-check-bad                                                         # beside the top's sign-off
   signoff run signoff/mlu.toml -j 8 --out build/signoff/mlu
   make -k targets shift-sim flat-timing ir-maps four-state-netlists

These are the steps of ``make -k signoff``, run in two chains side by side so that the top's flow did not wait for the tile's two sign-off runs.
It is not one unbroken ``make signoff`` as run 21 was.
The whole rebuild with its checks took 3 h 40 min (12:24 to 16:04 UTC), with detailed routing at 37 min (tile) and 47 min (top) on 8 threads, every step exiting with status 0.

Same layout as run 21
---------------------

The top's ``3_place.odb`` (SHA-1 a1597d8d) and ``4_cts.odb`` (SHA-1 3f61fffe) are identical to run 21's.
Routing ended with 0 violations at both levels, and both ECOs printed run 21's lines to the last digit:

.. code-block:: text

   tile  ECO: 5 new cells, 1 resized (0 of them shifted), 0 placed cells moved
   tile  ECO: slow setup -0.0 ps before, 4.9 ps after
   tile  ECO: fast hold 4.4 ps before, 5.4 ps after
   top   ECO: tile_clock_0_3 at 316.5 ps, 21.0 ps early, 1 delay buffers
   top   ECO: 1582 new cells, 1 resized (1 of them shifted), 0 placed cells moved
   top   ECO: slow setup 1.1 ps before, 9.2 ps after
   top   ECO: fast hold -3.2 ps before, 6.7 ps after

The tile gave ``SIGNOFF PASS mlu_tile`` in both runs, with ``record`` passing against runs/signoff.csv.

Check of the final top
----------------------

``make top-check`` on ``build/mlu/results/6_final.odb`` passed every rule (excerpt):

.. code-block:: text

   ok    u_tile_4 MX FIRM, outer edge 1.000 um inside the south edge (wanted MX, 1.0 um)
   ok    channel at x 131.544 is 10.152 um wide, 0 cells in it
   ok    hard placement blockage over the keep-out
   ok    routing obstructions over the keep-out on ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
   ok    0 cells in the keep-out
   ok    no wire on M1 to M7 in the keep-out
   ok    no bump pad over the keep-out
   ok    every port on its side
   ok    MAX_ROUTING_LAYER M7 in flow/mlu/config.mk, must be M7
   ok    no signal wire or pin above M7
   ok    chain 36 on reg_clk, 139 flops
   ok    5345 of 5345 spine scan flops on chains
   ok    longest clk chain 1302 within 2% of 5206/4 (at most 1327.5); lengths [1301, 1302, 1301, 1302]
   all passed

The wire rules read 34,275 routed signal nets (149,007 segments and vias on M2, 237,260 on M3, 75,291 on M4, 29,216 on M5, 8,395 on M6 and 1,852 on M7, none above).
The layout therefore meets the floorplan and scan targets, and it is not changed.

``make top-check-bad`` damaged a copy of the same database (one spine cell and one M5 wire in the keep-out, tile 5 turned to R0), and the check refused it:

.. code-block:: text

   FAIL  u_tile_5 R0 FIRM, outer edge 58.240 um inside the south edge (wanted MX, 1.0 um)
   FAIL  1 cells in the keep-out: ['_11074_']
   FAIL  no wire on M1 to M7 in the keep-out, found ['keep_out_probe M5']

The turned tile also moved its outline across both channels of its row, so the two channel rules failed with it.

CI
--

``make ci`` now floorplans the top in ``build/mlu_ci`` on the placed tile's abstract and views (``top-check-ci``) and runs the same check and its damaged copy there, with ``--floorplan``, which leaves out the chains, since they are stitched after global placement.
It took 4.5 minutes, and the bump plan that it wrote equals the committed ``signoff/mlu.bumps.toml``.
``.ci/run`` passed on a clean clone of 9b8d8b0 with an empty ``HOME`` in 1,035 s, while the tile's detailed routing ran beside it.

Sign-off of the top and the project's checks
--------------------------------------------

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
   OPEN  slack        29 of 30 items passed
           fail setup/func/SS: -0.007951 ns (at least 0), tile7_desc_valid to u_tile_7/desc_valid; 11 of 13428 endpoints miss, by 0.05049 ns in all
   PASS  record       21 of 21 items passed
   SIGNOFF OPEN mlu (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

These are run 22's results: the tile descriptor inputs' miss and the port-buffer 'tool:' item, tried again here with signoff 1.6d (6064 ports), both open in ``signoff/pending``.
Hold is +3.3 ps and block power 106.75 mW, as in run 22.

The project's own checks passed, with run 21's figures:

* ``make targets``: tile SLVT 20.6%, spine SLVT 3.8%, channels 10.152 um, 223,407 cells.
* ``make shift-sim``: all 37 chains (tile chains 1,416, spine chains 1,301 and 1,302, ``reg_clk`` chain 139).
* ``make flat-timing``: ``FLAT TIMING PASS``, +8.1 ps setup at SS and +4.7 ps hold at FF in both modes.
* ``make ir-maps``: ``IR MAPS PASS``, worst ``u_tile_4`` VSS at 2.275% of 3%, spine 1.709%.
* ``make four-state-netlists``: no unknown control output in 672 cycles from edge R+24 on the synthesized and final netlists of both levels.

Not run
-------

The top's release run (``--release``) and the hand-off targets were not run again, because nothing that they read changed.

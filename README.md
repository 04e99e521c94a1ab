# zugspitze-MLU

zugspitze-MLU is the multicast receive-and-land cluster of a 64-core training accelerator.
It takes one 336-bit flit per cycle from the cluster router over a credit link, decodes which of the cluster's eight cores are members (bitmask or rectangle of core coordinates), writes the 256-bit payload into each member core's eight scratchpad banks with SEC-DED per 64-bit word, and forwards a replica east with its route rewritten.
It is built in ASAP7 at 1.0 GHz as eight copies of one hardened tile (`mlu_tile`) and a flat spine inside the top level `mlu`.

![Routed block](runs/top_layout.png)

*Routed `mlu`, run 12 of [runs/](runs/README.rst): the eight tiles in two rows as hardened blocks (outer edges north and south), the spine between them, the keep-out at the east edge.*

## Targets and results

The design is **not signed off**. Figures name the run in [runs/](runs/README.rst) that produced them and come from `signoff run` unless the row names one of the project's own scripts.

| Target (requirements) | Measured | Source |
| --- | --- | --- |
| Core clock 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV and 30 ps | tile +9.2 ps (run 11); top -41.0 ps on 29 endpoints (queue read pointer to the egress and column registers) and -14.6 ps from `egress_valid` to its port (run 12) | runs 11 and 12 |
| Hold at SS and FF, 8 ps uncertainty | tile +2.5 ps (run 11); top -16.8 ps at FF on 485 endpoints, mostly `land_data` into the tiles, +1.5 ps at SS (run 12) | runs 11 and 12 |
| Both modes (functional, scan shift) | shift setup +4.40 ns at the top; hold as in functional mode | run 12 |
| Sustained rate depth/6 flits per cycle, up to one | 1000 flits per 1000 cycles at D = 7 | bench `test=workload`, runs 11 and 12 |
| Ingress to scratchpad write port at most 10 cycles | 7 cycles | bench `test=workload`, runs 11 and 12 |
| Landing depth 4 to 7, planned 6 | 7, set by the sizing rule from the counts at D = 6 | commit feb936a |
| SLVT at most 35% in each tile and in the spine | tile 20.6%, spine 4.0% | runs 11 and 12, `make targets` |
| Tile utilization 56% | 57.2% (die 121.176 x 57.240 um, 6,936 um2, goal at most 7,150) | run 11, `make targets` |
| Block about 3:1, channels between tiles at most 12 um | 535.680 x 178.740 um (3.00:1, 95,748 um2, goal at most 98,500), channels 10.152 um | run 12, `make targets` |
| Static IR drop 3% per rail at 1.25 times peak | worst tile instance 2.24% (`u_tile_4`, VSS: top 9.87 mV plus the tile's own 2.67 mV, scaled), spine 1.60%; at the workload's power the top alone drops 1.41% and the tile alone 0.38% ([picture](runs/ir_vss.png)) | runs 11 and 12, `make ir-maps` |
| Scan chain within 2% of flops over chains; register-clock flops on their own chain | every tile: four chains of 1,416 against 1,416 (0%); spine four chains of 1,217 to 1,218, `reg_clk` chain of 139 flops; the shift simulation passes through all 37 chains | runs 11 and 12, `make shift-sim` |
| About 223,000 cells | 214,942 placed (8 x 24,282 tile cells + 20,686 top-level cells) | runs 11 and 12, `make targets` |
| Timing closed in both modes at both corners, flat across the block | tile closed at its own sign-off (SIGNOFF PASS, run 16); top not met (first two rows); flat -41.0 ps setup at SS on 87 endpoints, -23.6 ps hold at FF on 3,881 | runs 12 and 16, `make flat-timing` on runs 12 and 11 |

## Building

The tools are those of the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off and is not part of this repository. `make model` also needs Debian's `rumur`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench, coverage and mutants at both levels, the reference model's tests, the four-state run, the tile through global placement with its guard, the floorplan and scan checks, and early sign-off of both levels. `.ci/run` installs what it needs and runs it. |
| `make model` | The Murphi models of the credit and slot protocol (outside CI). |
| `make tile-final`, `make top-final` | Each level through the flow and its routed ECO (`tile-eco`, `top-eco`) to GDS. |
| `make -k signoff` | Both levels from a clean checkout to GDS, the sign-off command at both levels, then the project's own checks: `targets`, `shift-sim`, `flat-timing` and `ir-maps`. |
| `make handoff` | The hand-off views under `build/handoff/`. |

`build/` holds every generated file and is never committed.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking, reset and test structure.
- [doc/interface.rst](doc/interface.rst): ports, registers and protocols.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and what covers each finding.
- [doc/protocol_model.rst](doc/protocol_model.rst): the Murphi models of the credit and slot protocol.
- [runs/](runs/README.rst): the table of runs and a record of each run that decided something.

## RTL freeze

The RTL is frozen at the commit that adds the ingress queue's head copy (see the specification, Queue head copy, and the design review, R12 and R13), made because the routed study of run 13 left the E2 path from the queue's read pointer to the egress register about 20 ps short even with no clock skew. The earlier freezes were feb936a, which set `LANDING_DEPTH = 7` by the sizing rule, and df87be2 at D = 6. With the head copy the bench covers 100% of lines at both levels and 100% (tile) and 99.1% (top) of branches, and catches 28 of 30 mutants at the tile and 29 of 30 at the top, with every control mutant caught at both. Coverage is checked by `make ci` from commit 42e52a7 on. A later RTL change needs a reason from a report, a review or a failing test.

## Open items

The design is not signed off. Each item stands in `signoff/pending` where the command judges it:

- Top setup at SS: -41.0 ps on 29 paths from the ingress queue's read pointer to the egress and column registers (run 12). The clock tree of run 13 (committed after run 12 started) levels gated and ungated registers on one tree, which brought the flow's view and the extraction within 54 ps of each other instead of 124 ps, but on run 8's placement the path still read -73.1 ps routed. With no skew at all the 6:1 head select and the 440 um to the egress register leave it about 20 ps short, so the next step is a head register in the ingress queue (an RTL change not yet made).
- Top output setup: -14.6 ps from `egress_valid` to its port (run 12).
- Top hold at FF: -16.8 ps on 485 endpoints, mostly the spine's dispatch registers into the tiles' `land_data` (run 12). The flow's estimate reads these paths 25 to 41 ps optimistic (run 14), against a hold margin of 10 ps in the flow.
- 22 spine pins over the slew limit at SS, worst 410 ps (run 12). The routed ECO, which repairs slew, setup and hold on the extracted wires, has not run on run 12. On a copy of run 8 it routed clean with no placed cell moved and cleared every slew miss, and by its own extraction took setup from -78.1 to -36.4 ps and hold at FF from -17.3 to -1.2 ps (run 17).
- The tile's own sign-off passes: `signoff run signoff/mlu_tile.toml` gave SIGNOFF PASS on run 11 after its routed ECO (run 16, commit 3f7d265), built stage by stage and not by a clean `make signoff`. Run 11 alone was OPEN on 29 pins of one bank crossbar net over the slew limit at FF (worst 336 ps), which the ECO cleared. The top (run 12) was built and signed off with the tile's views from before that ECO.
- Flat timing (`make flat-timing`, run 12 with run 11) fails on the same top paths, on 57 port-to-tile paths (-19.3 ps) and on 3,881 spine-to-tile hold paths at FF (-23.6 ps); it shows the tiles' registers 12 ps (SS) and 25 ps (FF) after the spine's, from run 12's balance to the view's clock-tree midpoint, which the tree of run 13 replaces.
- The top's port-buffer item is a fault of the command for ports that meet only a hardened tile's pin; it stands with a 'tool:' reason, was tried again with signoff 1.6d on runs 8 and 12 with the same result, and the tile's own electrical check stands in for it.
- Mutants: at the tile, `same_bank[3]` of the address generator and the reset term of a landing entry's clock gate survive (both reasoned in [runs/02_tile_signoff.rst](runs/02_tile_signoff.rst)); at the top, one descriptor's cursor reset, which the same reset already clears through the descriptor.
- The block's Liberty model reads the ports up to 44 ps optimistic at SS against the routed block, because the writer leaves out the OCV derates (see the integration notes, Hand-off views).
- `make signoff` has not been run from a clean checkout. Runs 11 and 12 were each run stage by stage, and the scan enable tree (run 15), the wire values of run 14 and the clock tree of run 13 were committed after them, so HEAD's next build differs from both.

## Release

There is no release yet: the block is not signed off, and `signoff run --release` has not been run.

# zugspitze-MLU

zugspitze-MLU is the multicast receive-and-land cluster of a 64-core training accelerator.
It takes one 336-bit flit per cycle from the cluster router over a credit link, decodes which of the cluster's eight cores are members (bitmask or rectangle of core coordinates), writes the 256-bit payload into each member core's eight scratchpad banks with SEC-DED per 64-bit word, and forwards a replica east with its route rewritten.
It is built in ASAP7 at 1.0 GHz as eight copies of one hardened tile (`mlu_tile`) and a flat spine inside the top level `mlu`.

![Routed block](runs/top_layout.png)

*Routed `mlu`, run 8 of [runs/](runs/README.rst): the eight tiles in two rows as hardened blocks (outer edges north and south), the spine between them, the keep-out at the east edge.*

## Targets and results

The design is **not signed off**. Figures name the run in [runs/](runs/README.rst) that produced them and come from `signoff run` unless the row names one of the project's own scripts.

| Target (requirements) | Measured | Source |
| --- | --- | --- |
| Core clock 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV and 30 ps | tile +23.9 ps; top -78.1 ps on 60 endpoints (queue read pointer to the egress and column registers); flat -78.1 ps | runs 6 and 8 (5f00658), `make flat-timing` |
| Hold at SS and FF, 8 ps uncertainty | tile +4.4 ps; top -17.3 ps at FF on 578 endpoints (393 of them `land_data` into tiles 1, 3, 5, 7); flat -20.6 ps at FF on 3,894 | runs 6 and 8, `make flat-timing` |
| Both modes (functional, scan shift) | shift setup +4.41 ns at the top; hold as in functional mode | run 8 |
| Sustained rate depth/6 flits per cycle, up to one | 1000 flits per 1000 cycles at D = 7 | bench `test=workload` (bench run of the D = 7 commit) |
| Ingress to scratchpad write port at most 10 cycles | 7 cycles | bench `test=workload`, run 6 sign-off |
| Landing depth 4 to 7, planned 6 | 6 | run 1 (3531ea9) |
| SLVT at most 35% in each tile and in the spine | tile 19.4%, spine 3.6% | runs 6 and 8, `make targets` |
| Tile utilization 56% | 56.4% | run 6 |
| Channels between tiles at most 12 um | 10.152 um | run 8, `make targets` |
| Static IR drop 3% per rail at 1.25 times peak | worst tile instance 2.25% (`u_tile_0`, VSS: top 9.65 mV plus the tile's own 2.94 mV, scaled), spine 1.21%; at the workload's power the top alone drops 1.38% and the tile alone 0.42% | runs 6 and 8, `make ir-maps` |
| Scan chain within 2% of flops over chains; register-clock flops on their own chain | every tile: 1,351 against 1,350.25 (+0.06%); spine: 1,131 against 1,130.5; `reg_clk` chain of 139 flops; shift simulation passes through all 37 chains | run 8, `make shift-sim` |
| About 223,000 cells | 205,786 placed (8 x 23,303 tile cells + 19,362 top-level cells) | runs 6 and 8, `make targets` |
| Timing closed in both modes at both corners, flat across the block | not met: see the first two rows | runs 6 and 8 |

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

The RTL is frozen at commit feb936a, which set `LANDING_DEPTH = 7` by the sizing rule (see the specification, Landing depth); the earlier freeze was df87be2 at D = 6. The bench covers 100% of lines at both levels and 100% (tile) and 99.1% (top) of branches at D = 7. Coverage is checked by `make ci` from commit 42e52a7 on. A later RTL change needs a reason from a report, a review or a failing test.

## Open items

The design is not signed off. Each item stands in `signoff/pending` where the command judges it:

- Top setup at SS: -78.1 ps on 60 paths from the ingress queue's read pointer to the egress and column registers, which sit behind clock gates that the tree clocks about 65 ps before the queue (run 8). The flow's own timing after global routing read these paths as met.
- Top hold at FF: -17.3 ps on 578 endpoints, mostly the spine's `land_data` wires into the tiles, and 30 pins over the slew limit (run 8). The scripted ECO (`make top-eco`) repaired slew, setup and hold on the extracted wires of run 8 (to +5.3 ps setup and +5.0 ps hold by its own extraction), but its router stopped with DRT-1231, and after taking out 189 nets around that pin it ended with 303 violations, so the stage refused the result (run 10).
- Flat timing (`make flat-timing`) fails on the same paths, and reads hold on the spine-to-tile paths 3 ps worse than the top's own timing through the tile's views.
- The tile's sign-off is OPEN on 18 scan enable pins over the slew limit at FF (worst 332 ps, run 6). The tile ECO cleared the same kind of miss on run 4 (run 9); on run 6 it stopped with DRT-1231.
- The top's port-buffer item is a fault of the command for ports that meet only a hardened tile's pin; it stands with a 'tool:' reason, was tried again with signoff 1.6d (run 8) with the same result, and the tile's own electrical check stands in for it.
- Mutants: at the tile, `same_bank[3]` of the address generator and the reset term of a landing entry's clock gate survive (both reasoned in [runs/02_tile_signoff.rst](runs/02_tile_signoff.rst)); at the top, one descriptor's cursor reset, which the same reset already clears through the descriptor.
- The hand-off views have not been written from a signed-off database.
- `make signoff` has not been run from a clean checkout since the ECO stages joined the flow; as they stand, both would stop it (runs 9 and 10), and the figures above come from the stages run one target at a time.

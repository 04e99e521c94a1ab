# zugspitze-MLU

zugspitze-MLU is the multicast receive-and-land cluster of a 64-core training accelerator.
It takes one 336-bit flit per cycle from the cluster router over a credit link, decodes which of the cluster's eight cores are members (bitmask or rectangle of core coordinates), writes the 256-bit payload into each member core's eight scratchpad banks with SEC-DED per 64-bit word, and forwards a replica east with its route rewritten.
It is built in ASAP7 at 1.0 GHz as eight copies of one hardened tile (`mlu_tile`) and a flat spine inside the top level `mlu`.

![Routed block](runs/top_layout.png)

*Routed `mlu`, run 21 of [runs/](runs/README.rst): the eight tiles in two rows as hardened blocks (outer edges north and south), the spine between them, the keep-out at the east edge.*

## Targets and results

The design is **not signed off**. The tile passes its sign-off. The top was signed off again in run 22 ([runs/22_folded_models.rst](runs/22_folded_models.rst)) with the tile's folded timing models, which carry the tile's derates, and it misses setup by 8.0 ps at SS on eleven tile descriptor inputs, where the tile's earlier views had read 23.7 ps of slack; the port-buffer item, a fault of the command, stays open as well (see Open items). Its verdict is therefore SIGNOFF FAIL. Other figures come from run 21 ([runs/21_clean_signoff.rst](runs/21_clean_signoff.rst)), one unbroken `make -k signoff TILE_CORES=8 TOP_CORES=8` of both levels from an empty `build/` at commit 569ad1e, and from `signoff run` unless the row names one of the project's own scripts.

| Target (requirements) | Measured (run 21) | Source |
| --- | --- | --- |
| Core clock 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV and 30 ps | tile +4.7 ps; top -8.0 ps with the tile's folded models (run 22), +9.3 ps with its raw views (run 21) | sign-off |
| Hold at SS and FF, 8 ps uncertainty | tile +5.4 ps; top +3.3 ps at FF, +26.3 ps at SS (run 22) | sign-off |
| Both modes (functional, scan shift) | shift setup +4.38 ns at the top, +9.0 ns in the tile; hold as in functional mode | sign-off |
| Sustained rate depth/6 flits per cycle, up to one | 1000 flits per 1000 cycles at D = 7 | bench `test=workload` |
| Ingress to scratchpad write port at most 10 cycles | 7 cycles | bench `test=workload` |
| Landing depth 4 to 7, planned 6 | 7, set by the sizing rule from the counts at D = 6 | commit feb936a |
| SLVT at most 35% in each tile and in the spine | tile 20.6%, spine 3.8% | `make targets` |
| Tile utilization 56% | 57.4% (die 121.176 x 57.240 um, 6,936 um2, goal at most 7,150) | sign-off, `make targets` |
| Block about 3:1, channels between tiles at most 12 um | 535.680 x 178.740 um (3.00:1, 95,748 um2, goal at most 98,500), channels 10.152 um | sign-off, `make targets` |
| Floorplan: keep-out 24 x 24 um on the east edge with no cell, signal wire on M1 to M7 or bump; ingress, register and test ports west, egress east beside the keep-out; tiles R0 north and MX south, 1 um inside the die; signals on M2 to M7 | all met on the final routed top, rebuilt in run 26 ([runs/26_top_floorplan_check.rst](runs/26_top_floorplan_check.rst)) | `make top-check` |
| Static IR drop 3% per rail at 1.25 times peak | worst tile instance 2.28% (`u_tile_4`, VSS), spine 1.71%; at the workload's power the top alone drops 1.41% and the tile alone 0.41% ([picture](runs/ir_vss.png)) | sign-off, `make ir-maps` |
| Scan chain within 2% of flops over chains; register-clock flops on their own chain | every tile: four chains of 1,416 against 1,416 (0%); spine four chains of 1,301 to 1,302, `reg_clk` chain of 139 on its own; the shift simulation passes through all 37 chains; the spine chains hold only `clk` flops and chain 36 only `reg_clk` flops (run 26) | `make shift-sim`, `make top-check` |
| About 223,000 cells | 223,407 placed (8 x 24,403 tile cells + 28,183 top-level cells) | `make targets` |
| Timing closed in both modes at both corners, flat across the block | tile SIGNOFF PASS, also with `--release`; top slack fails in functional mode at SS (-8.0 ps, 11 endpoints, run 22), clocks and port skew (33.2 ps, limit 50) pass; flat +8.1 ps setup at SS and +4.7 ps hold at FF in both modes, counted from the mean over every register | sign-off, `make flat-timing` |

## Building

The tools are those of the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off and is not part of this repository. `make model` also needs Debian's `rumur`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench, coverage and mutants at both levels, the reference model's tests, the four-state run, the tile through global placement with its guard and its floorplan and scan check, the top's floorplan check on a floorplan built on the placed tile's abstract (`top-check-ci`, chains excepted), and early sign-off of both levels. `.ci/run` installs what it needs and runs it. |
| `make model` | The Murphi models of the credit and slot protocol (outside CI). |
| `make tile-final`, `make top-final` | Each level through the flow and its routed ECO (`tile-eco`, `top-eco`) to GDS. |
| `make -k signoff` | Both levels from a clean checkout to GDS, the sign-off command at both levels, then the project's own checks: `targets`, `shift-sim`, `flat-timing`, `ir-maps`, `four-state-netlists`, and `top-check` with `top-check-bad`, which hold the final routed top to the floorplan and scan targets (keep-out, pin sides, tile orientation, routing layers, chains). The flow runs detailed routing on `TILE_CORES` and `TOP_CORES` threads, 8 each by default as in run 21, and routing repeats only at the same counts. |
| `make handoff` | The hand-off views under `build/handoff/`. `make handoff-ports` compares the timing models of both levels with the routed levels and fails on a port more than 2 ps optimistic. |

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

- The top's port-buffer item is a fault of the command for ports that meet only a hardened tile's pin: the tile's own port buffers sit inside its layout, where the check does not look. It stands with a 'tool:' reason, was tried again on runs 8, 12, 18, 19, 20 and 21, and with signoff 1.6d on run 21 again in run 22 and on its rebuild in run 26, with the same result (6,064 ports), and the tile's own electrical check, which passes its port buffers, stands in for it. It fails the top's release run as well.
- The routed tile clock branch does not follow the tree step's estimate: its columns came out up to 52 ps late in run 19 and up to 21 ps early in runs 20 and 21. The top ECO levels them again on the extracted wires (`flow/mlu/eco_balance.tcl`), in steps of one buffer that moves a column by 11 to 19 ps. The ungated register groups drift in the same way (up to 57 ps late in runs 20 and 21), and the same hook takes delay buffers out ahead of them.
- Mutants: at the tile, `same_bank[3]` of the address generator and the reset term of a landing entry's clock gate survive (both reasoned in [runs/02_tile_signoff.rst](runs/02_tile_signoff.rst)); at the top, one descriptor's cursor reset, which the same reset already clears through the descriptor.
- The top misses setup at SS by up to 8.0 ps on eleven `tileT_desc_valid` and `tileT_desc_index` inputs of tiles 0, 3 and 7 when the tile is timed by its folded models (run 22). These block ports meet the tile pins directly, and their paths run on about 0.57 ns of clock tree that they share with nothing. Against the tile's netlist in place the miss is about 4 ps, because the folded arc reads about 4 ps pessimistic there. Flat timing passes at +8.1 ps only because it counts the budget from the mean over every register, 11.3 ps before the spine's mean that the block's budget names. The released database is not changed; release 1.1's clock work addresses these paths.
- The timing models are folded at the drivers that each level's constraints name. With `clk` driven by BUFx2 instead of BUFx4 the tile model reads up to 4.7 ps optimistic and the block model 1.2 ps (`make handoff-ports-edge`). The raw resets read up to 307 ps pessimistic in functional mode. See the integration notes, Read-back and port comparison.
- The top's flow still builds with the tile's raw views, which leave out the tile's derates, so that `make signoff` rebuilds run 21's database; only the sign-off and the hand-off read the folded models.

## Release

Release 1.0.1 is the commit that last changed this section, and it is not signed off.
Its databases are run 21's, one unbroken `make -k signoff TILE_CORES=8 TOP_CORES=8` from an empty `build/` at commit 569ad1e, which `make -k signoff` now rebuilds with its default thread counts.
It changes what release 1.0 handed over, not the design: the timing models of both levels are folded over the routed levels so that no port reads more than 2 ps better than the level (`make handoff-ports`), and the top's sign-off reads the tile's folded models.
The models, the top's new sign-off and the port comparison come from run 22 ([runs/22_folded_models.rst](runs/22_folded_models.rst)) at 4490904, on run 21's databases.

`signoff run signoff/mlu_tile.toml --release` gave SIGNOFF PASS on the tile of run 21; the tile's sign-off reads no view, so run 22 did not repeat it.
`signoff run signoff/mlu.toml --release` on the top of run 21 with the tile's folded models gave `SIGNOFF FAIL mlu (not signed off): 28 passed; failed: slack, electrical` (run 22).
The slack failure is the tile descriptor inputs' miss (see Open items), which now stands in `signoff/pending`, where the ordinary run reads it as open; the port-buffer item is the 'tool:' item.
The bench ran on the synthesized and final netlists of both levels in sign-off (`gatesim`), and the four-state run passed on the same netlists (`make four-state-netlists`, run 21).

`make handoff`, `make handoff-check`, `make handoff-check-bad`, `make handoff-ports`, `make handoff-ports-bad` and `make handoff-ports-edge` ran on run 22's views and passed: 62 read-back checks, both damaged copies refused, every port of both models within the bound at SS, TT and FF in both modes, and the model with one optimistic arc refused. These views come from a block that is not signed off.

Release 1.0 was the commit before these changes (bb124e4), with the tile's raw views and a block model up to 52.8 ps optimistic.

The work of release 1.1 goes on behind make variables whose defaults rebuild release 1.0.1 (run 21's `4_cts.odb` came out byte for byte again at 477da32): `TOP_CLOCK_PLAN` (`split`), `TOP_SCAN_ORDER` (`geometry`), the two hold margins (`TOP_INPUT_HOLD_MARGIN`, `TOP_TILE_HOLD_MARGIN`, 20 ps each), the tile branch's cell and root (`TOP_TILE_CLOCK_CELL`, `TOP_TILE_CLOCK_ROOT`), the delay cells freed for hold repair (`TOP_HOLD_CELLS`, empty) and the tile columns levelled again on the global route (`TOP_GRT_BALANCE`, 0). The plan is in the specification (Clock plan for release 1.1) and was reviewed before it was built (design review, C1 to C10). Run 25 ([runs/25_tap_branch_delay_cells.rst](runs/25_tap_branch_delay_cells.rst)) routed and signed off one case of it (tap form, BUFx16f branch, chains by clock gate, HB delay cells, margins at zero) on run 21's tile: 2,202 hold buffers in all against 10,674 in run 21's database, at most 3 on an `ingress_flit` bit, an insertion of about 557 ps at SS against 580, and no detailed-routing violation after 11 passes. Block power at the workload fell from 106.75 to 104.83 mW, the top level's share from 18.64 to 16.71 mW. Its sign-off (SIGNOFF FAIL) has the same two open items as run 22, with the tile descriptor inputs now missing by 10.7 ps, because the ECO's levelling left the tile columns 23 ps early to 4 ps late, and its record item fails because the committed record is run 21's. Flat timing misses hold at FF by 1.2 ps on one `ingress_flit` input without the input hold margin. None of this is released, and release 1.0.1 stays the released design.

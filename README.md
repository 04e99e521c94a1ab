# zugspitze-MLU

zugspitze-MLU is the multicast receive-and-land cluster of a 64-core training accelerator.
It takes one 336-bit flit per cycle from the cluster router over a credit link, decodes which of the cluster's eight cores are members (bitmask or rectangle of core coordinates), writes the 256-bit payload into each member core's eight scratchpad banks with SEC-DED per 64-bit word, and forwards a replica east with its route rewritten.
It is built in ASAP7 at 1.0 GHz as eight copies of one hardened tile (`mlu_tile`) and a flat spine inside the top level `mlu`.

![Tile layout](runs/tile_layout.png)

*Routed `mlu_tile`, run 2 of [runs/](runs/README.rst) (8 of these and the spine make the block).*

## Targets and results

The design is **not signed off**. Figures name the run in [runs/](runs/README.rst) that produced them; "flow" figures are the flow's own timing, not sign-off.

| Target (requirements) | Measured | Source |
| --- | --- | --- |
| Core clock 1.0 GHz, setup at SS 0.63 V 100 C with 5% OCV and 30 ps | tile: +14.9 ps setup slack at sign-off; top: +1.6 ps after global route, flow's own timing | runs 4 (63f72a4) and 5 (afdfde7) |
| Hold at SS and FF, 8 ps | tile: +4.4 ps at sign-off (worst corner); top: -34.4 ps at FF on 548 tile input ports, flow's own timing | runs 4 (63f72a4) and 5 (afdfde7) |
| Sustained rate depth/6 flits per cycle, up to one | 1000 flits per 1000 cycles at D = 6 | bench `test=workload`, sign-off of run 4 (63f72a4) |
| Ingress to scratchpad write port at most 10 cycles | 7 cycles | bench `test=workload`, sign-off of run 4 (63f72a4) |
| Landing depth 4 to 7, planned 6 | 6 | run 1 (3531ea9) |
| SLVT at most 35% in each tile and in the spine | tile 19.7%, spine 7.2% (top floorplan) | runs 4 (63f72a4) and 3 (e6fa020), `scripts/targets.py` |
| Tile utilization 56% | 56.1% | run 4 (63f72a4) |
| Channels between tiles at most 12 um | 10.152 um | run 3 (e6fa020), `scripts/targets.py` |
| Static IR drop 3% per rail at 1.25 times peak (tile share 0.6% at workload power) | tile: 0.42% at workload power; top: not run | run 4 (63f72a4) |
| Scan chain within 2% of flops over chains | tile: 1,351 against 1,350.25 (+0.06%) | run 4 (63f72a4), `scripts/check_floorplan.py` |
| About 223,000 cells | 195,875 (8 x 23,020 routed tile cells + 11,715 spine cells at the top's floorplan) | runs 4 (63f72a4) and 3 (e6fa020) |
| Timing closed in both modes at both corners, flat across the block | tile: sign-off slack met in both modes at SS, TT and FF, with 52 slew misses on scan enable pins; top and flat timing: not run | run 4 (63f72a4) |

## Building

The tools are those of the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off and is not part of this repository. `make model` also needs Debian's `rumur`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench, mutants and coverage at both levels, the reference model's tests, the tile through global placement with its guard, the floorplan and scan checks, and early sign-off of both levels. `.ci/run` installs what it needs and runs it. |
| `make model` | The Murphi models of the credit and slot protocol (outside CI). |
| `make tile-final`, `make top-final` | Each level through the flow to GDS. |
| `make signoff` | Both levels from a clean checkout to GDS, then the sign-off command and the project's own checks. |
| `make handoff` | The hand-off views under `build/handoff/`. |

`build/` holds every generated file and is never committed.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking, reset and test structure.
- [doc/interface.rst](doc/interface.rst): ports, registers and protocols.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and what covers each finding.
- [doc/protocol_model.rst](doc/protocol_model.rst): the Murphi models of the credit and slot protocol.
- [runs/](runs/README.rst): the table of runs and a record of each run that decided something.

## Open items

The design is not signed off. These are open, and each stands in `signoff/pending` where the command judges it:

- The top level is routed with no DRC violation, but its finish step stops on fill and edge cells at the die's south edge that reach no VSS strap, so its GDS and full sign-off run are still to come, and 548 tile input ports miss hold at FF (run 5). Flat timing across the hierarchy, the top's IR maps and the block's hand-off views do not exist yet.
- The tile's sign-off is OPEN on 52 scan enable pins over the slew limit (run 4); a scripted ECO on the routed tile is the next step.
- The top's port-buffer item is a fault of the command for ports that meet only a hardened tile's pin; it stands in `signoff/pending` with a 'tool:' reason, and the tile's own electrical check stands in for it.
- The project's own sign-off scripts for flat timing in `sta`, the scan shift simulation through every chain and the short four-state Icarus run are not written yet. `scripts/targets.py` (SLVT share, utilization, channels, cells) and `scripts/check_floorplan.py` (floorplan and scan targets) exist and run.
- Mutants that survive at the tile (both are listed with their reasons in [runs/02_tile_signoff.rst](runs/02_tile_signoff.rst)): `same_bank[3]` of the address generator, whose work words 1 and 2 already do, and the reset term of a landing entry's clock gate, whose entry has no reset.
- The RTL is not frozen.

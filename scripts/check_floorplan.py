import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

import odb

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def setting(config, name):
    found = re.search(rf"^export\s+{name}\s*\??=\s*(\S+)", open(config).read(), re.M)
    return found.group(1) if found else None


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def layer_number(name):
    return int(re.fullmatch(r"M(\d+)", name).group(1)) if re.fullmatch(r"M\d+", name) else 0


# TILE
# The placed tile is held to 56% final utilization. Placement still lacks the clock tree, hold buffers and the
# repair after the tree, which the floorplan allows 10% of cell area for, so a placed database is held to
# 56% / 1.10 = 50.9%. The tolerance of 3 points covers that growth landing anywhere from 4% to 17%, beyond
# which the outline must be derived again.
TILE_UTILIZATION = 56.0
TILE_LATER_GROWTH = 0.10
TILE_TOLERANCE = 3.0
TILE_TOP_LAYER = "M6"
TILE_CHAINS = 4
TILE_CHAIN_BALANCE = 0.02
TILE_OUTER = ["bank_*", "desc_*"]
TILE_INNER = ["land_*"]
TILE_PIN_LAYERS = ["M5", "M3"]


def utilization(block):
    core = block.getCoreArea()
    core_area = microns(core.dx(), block) * microns(core.dy(), block)
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        cells += microns(master.getWidth(), block) * microns(master.getHeight(), block)
    return 100 * cells / core_area


def has_clock_tree(block):
    return any(inst.getName().startswith("clkbuf") for inst in block.getInsts())


def pin_boxes(bterm):
    return [box for pin in bterm.getBPins() for box in pin.getBoxes()]


def wire_shapes(net):
    # Layer name and box of every routed segment and via of a net; a via counts on the layer its path goes on to.
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            layer = shape.getTechLayer() if not shape.isVia() else item.layer
            if layer is not None:
                shapes.append((layer.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes


def next_scan_flops(net, seen):
    # Scan inputs that a net reaches through buffers, and the ports it reaches.
    flops, ports = [], []
    nets = [net]
    while nets:
        net = nets.pop()
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if name.startswith(("BUF", "HB")) and iterm.getMTerm().getName() == "A":
                output = inst.findITerm("Y").getNet()
                if output and output.getId() not in seen:
                    seen.add(output.getId())
                    nets.append(output)
            elif name.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                flops.append(inst)
    return flops, ports


def trace_chain(block, index):
    # Follows scan_in[index] from flop to flop until scan_out[index]; returns the flops and an error if any.
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None or bterm.getNet() is None:
        return [], f"scan_in[{index}] is missing"
    chain, seen, visited = [], set(), set()
    net = bterm.getNet()
    while True:
        flops, ports = next_scan_flops(net, seen)
        if ports and not flops:
            if ports != [f"scan_out[{index}]"]:
                return chain, f"chain {index} ends on {ports}"
            return chain, None
        if len(flops) != 1:
            return chain, f"chain {index} forks or stops after {len(chain)} flops"
        flop = flops[0]
        if flop.getId() in visited:
            return chain, f"chain {index} loops"
        visited.add(flop.getId())
        chain.append(flop)
        net = flop.findITerm("QN").getNet()
        if net is None:
            return chain, f"chain {index} stops at {flop.getName()}"


def check_tile(block, config):
    print(f"tile {block.getName()}")

    # Utilization
    measured = utilization(block)
    target = TILE_UTILIZATION if has_clock_tree(block) else TILE_UTILIZATION / (1 + TILE_LATER_GROWTH)
    check(abs(measured - target) <= TILE_TOLERANCE,
          f"utilization {measured:.1f}% within {TILE_TOLERANCE:.0f} points of {target:.1f}%")

    # Pin sides
    die = block.getDieArea()
    outer, inner, layers = [], [], set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = pin_boxes(bterm)
        layers |= {box.getTechLayer().getName() for box in boxes}
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in TILE_OUTER):
            outer.append((name, boxes and all(box.yMax() == die.yMax() for box in boxes)))
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in TILE_INNER):
            inner.append((name, boxes and all(box.yMin() == die.yMin() for box in boxes)))
    wrong = [name for name, good in outer if not good]
    check(len(outer) == 758 and not wrong,
          f"{len(outer)} bank and descriptor pins on the outer (north) edge" + (f", not: {wrong[:5]}" if wrong else ""))
    wrong = [name for name, good in inner if not good]
    check(inner and not wrong, f"{len(inner)} landing pins on the inner (south) edge" + (f", not: {wrong[:5]}" if wrong else ""))
    check(layers <= set(TILE_PIN_LAYERS), f"signal pins on {sorted(layers)}, allowed {TILE_PIN_LAYERS}")

    # Routing layers
    top = setting(config, "MAX_ROUTING_LAYER")
    check(top == TILE_TOP_LAYER, f"MAX_ROUTING_LAYER {top} in {config}, must be {TILE_TOP_LAYER}")
    used = set()
    for net in block.getNets():
        for swire in net.getSWires():
            used |= {wire.getTechLayer().getName() for wire in swire.getWires() if wire.getTechLayer()}
        used |= {layer for layer, _ in wire_shapes(net)}
    for bterm in block.getBTerms():
        used |= {box.getTechLayer().getName() for box in pin_boxes(bterm)}
    above = sorted(name for name in used if layer_number(name) > layer_number(TILE_TOP_LAYER))
    check(not above, f"no wire or pin above {TILE_TOP_LAYER}" + (f", found {above}" if above else ""))

    # Scan chains
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    check(not plain, f"every flop is a scan flop" + (f", not: {plain[:5]}" if plain else ""))
    lengths, stitched = [], 0
    for index in range(TILE_CHAINS):
        chain, error = trace_chain(block, index)
        check(error is None, f"chain {index} runs from scan_in[{index}] to scan_out[{index}]" + (f": {error}" if error else ""))
        lengths.append(len(chain))
        stitched += len(chain)
    check(block.findBTerm(f"scan_in[{TILE_CHAINS}]") is None, f"exactly {TILE_CHAINS} chains")
    check(stitched == len(flops), f"{stitched} of {len(flops)} scan flops on chains")
    bound = (1 + TILE_CHAIN_BALANCE) * len(flops) / TILE_CHAINS
    check(max(lengths) <= bound, f"longest chain {max(lengths)} within 2% of {len(flops)}/{TILE_CHAINS} (at most {bound:.1f}); lengths {lengths}")


# TOP
# The block outline, tile placement, channels, keep-out, pin sides, layers and the spine's own chains.
TOP_ASPECT = (2.7, 3.3)
TOP_EDGE_GAP = 1.0
TOP_CHANNEL_MAX = 12.0
TOP_KEEP_OUT = 24.0
TOP_TOP_LAYER = "M7"
TOP_SUPPLY_LAYERS = ["M8", "M9"]
TOP_WEST = ["ingress_*", "reg_*", "clk", "rst_n", "scan_*", "test_mode"]
TOP_EAST = ["egress_*"]
TOP_CLOCK_CHAINS = range(32, 36)
TOP_REGISTER_CHAIN = 36
TOP_CHAIN_BALANCE = 0.02


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def clock_source(flop):
    # The port that clocks a flop, found through buffers, inverters and clock gates.
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if inputs else None
    return None


def check_top(block, config, bumps, floorplan):
    print(f"top {block.getName()}")
    die = block.getDieArea()
    width, height = microns(die.dx(), block), microns(die.dy(), block)
    check(TOP_ASPECT[0] <= width / height <= TOP_ASPECT[1], f"die {width:.3f} x {height:.3f}, aspect {width / height:.2f}")

    # Tiles
    tiles = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    check(sorted(tiles) == [f"u_tile_{index}" for index in range(8)], f"tiles {sorted(tiles)}")
    gap = round(TOP_EDGE_GAP * block.getDbUnitsPerMicron())
    for index in range(8):
        inst = tiles.get(f"u_tile_{index}")
        if inst is None:
            continue
        box = inst.getBBox()
        north = index < 4
        orient = "R0" if north else "MX"
        edge = die.yMax() - box.yMax() if north else box.yMin() - die.yMin()
        check(inst.getOrient() == orient and edge == gap and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"u_tile_{index} {inst.getOrient()} {inst.getPlacementStatus()}, outer edge {microns(edge, block):.3f} um inside the "
              f"{'north' if north else 'south'} edge (wanted {orient}, {TOP_EDGE_GAP} um)")

    # Channels
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    for row in (range(4), range(4, 8)):
        boxes = [tiles[f"u_tile_{index}"].getBBox() for index in row if f"u_tile_{index}" in tiles]
        for left, right in zip(boxes, boxes[1:]):
            # From the die edge to the tiles' inner edge.
            if row[0] == 0:
                channel = (left.xMax(), min(left.yMin(), right.yMin()), right.xMin(), die.yMax())
            else:
                channel = (left.xMax(), die.yMin(), right.xMin(), max(left.yMax(), right.yMax()))
            inside = [inst.getName() for inst in cells if overlaps(corners(inst.getBBox()), channel)]
            check(microns(channel[2] - channel[0], block) <= TOP_CHANNEL_MAX and not inside,
                  f"channel at x {microns(channel[0], block):.3f} is {microns(channel[2] - channel[0], block):.3f} um wide, "
                  f"{len(inside)} cells in it" + (f": {inside[:3]}" if inside else ""))

    # Keep-out
    middle = (die.yMin() + die.yMax()) / 2
    half = TOP_KEEP_OUT * block.getDbUnitsPerMicron() / 2
    keep_out = (die.xMax() - 2 * half, middle - half, die.xMax(), middle + half)
    blocked = [blockage for blockage in block.getBlockages() if corners(blockage.getBBox()) == tuple(map(round, keep_out))]
    check(blocked and not blocked[0].isSoft(), "hard placement blockage over the keep-out")
    layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if corners(obstruction.getBBox()) == tuple(map(round, keep_out))}
    wanted = {f"M{level}" for level in range(1, 8)}
    check(wanted <= layers, f"routing obstructions over the keep-out on {sorted(layers)}")
    inside = [inst.getName() for inst in cells if overlaps(corners(inst.getBBox()), keep_out)]
    check(not inside, f"{len(inside)} cells in the keep-out" + (f": {inside[:3]}" if inside else ""))
    wires = set()
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getName() in wanted and overlaps(corners(box), keep_out):
                    wires.add(f"{net.getName()} {layer.getName()}")
        if not supply:
            for layer, box in wire_shapes(net):
                if layer in wanted and overlaps(box, keep_out):
                    wires.add(f"{net.getName()} {layer}")
    check(not wires, f"no wire on M1 to M7 in the keep-out" + (f", found {sorted(wires)[:4]}" if wires else ""))
    if bumps:
        units = block.getDbUnitsPerMicron()
        over = []
        with open(bumps) as stream:
            for row in csv.DictReader(stream):
                x, y, pad = (float(row[key]) * units for key in ("x_um", "y_um", "pad_um"))
                if overlaps((x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2), keep_out):
                    over.append(row["bump"])
        check(not over, f"no bump pad over the keep-out" + (f", found {over}" if over else ""))
    else:
        check(False, "no bump list given (--bumps)")

    # Pin sides
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name, boxes = bterm.getName(), pin_boxes(bterm)
        tile = re.match(r"tile(\d)_", name)
        if not boxes:
            wrong.append(f"{name} unplaced")
        elif tile:
            north = int(tile.group(1)) < 4
            on_edge = all((box.yMax() == die.yMax()) if north else (box.yMin() == die.yMin()) for box in boxes)
            iterms = [iterm for iterm in bterm.getNet().getITerms() if iterm.getInst().getMaster().isBlock()]
            centres = {(iterm.getBBox().xMin() + iterm.getBBox().xMax()) // 2 for iterm in iterms}
            if not on_edge:
                wrong.append(f"{name} not on the {'north' if north else 'south'} edge")
            elif len(iterms) != 1 or {(box.xMin() + box.xMax()) // 2 for box in boxes} != centres:
                wrong.append(f"{name} not straight over its tile pin")
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in TOP_WEST):
            if not all(box.xMin() == die.xMin() for box in boxes):
                wrong.append(f"{name} not on the west edge")
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in TOP_EAST):
            if not all(box.xMax() == die.xMax() and not overlaps(corners(box), keep_out) for box in boxes):
                wrong.append(f"{name} not on the east edge beside the keep-out")
        else:
            wrong.append(f"{name} has no side")
    check(not wrong, "every port on its side" + (f", not: {wrong[:5]}" if wrong else ""))

    # Routing layers
    top_layer = setting(config, "MAX_ROUTING_LAYER")
    check(top_layer == TOP_TOP_LAYER, f"MAX_ROUTING_LAYER {top_layer} in {config}, must be {TOP_TOP_LAYER}")
    above, supply_layers = set(), set()
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            found = {box.getTechLayer().getName() for box in swire.getWires() if not box.isVia()}
            if supply:
                supply_layers |= found
            else:
                above |= {name for name in found if layer_number(name) > layer_number(TOP_TOP_LAYER)}
        if not supply:
            above |= {layer for layer, _ in wire_shapes(net) if layer_number(layer) > layer_number(TOP_TOP_LAYER)}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            above |= {box.getTechLayer().getName() for box in pin_boxes(bterm) if layer_number(box.getTechLayer().getName()) > layer_number(TOP_TOP_LAYER)}
    check(not above, f"no signal wire or pin above {TOP_TOP_LAYER}" + (f", found {sorted(above)}" if above else ""))
    check(set(TOP_SUPPLY_LAYERS) <= supply_layers, f"supply straps on {sorted(supply_layers)}")

    # Spine chains
    if floorplan:
        print("skip  spine chains: they are stitched after global placement, which a floorplan has not reached")
        return
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    check(not plain, f"every spine flop is a scan flop" + (f", not: {plain[:5]}" if plain else ""))
    domains = {inst.getName(): clock_source(inst) for inst in flops}
    clocked = [name for name, source in domains.items() if source == "clk"]
    lengths, stitched = [], 0
    for index in list(TOP_CLOCK_CHAINS) + [TOP_REGISTER_CHAIN]:
        chain, error = trace_chain(block, index)
        wanted = "reg_clk" if index == TOP_REGISTER_CHAIN else "clk"
        foreign = [inst.getName() for inst in chain if domains.get(inst.getName()) != wanted]
        first_stage = chain and "first_stage" in chain[-1].getName()
        check(error is None and chain and not foreign and not first_stage,
              f"chain {index} on {wanted}, {len(chain)} flops" + (f": {error}" if error else "")
              + (f", foreign flops {foreign[:3]}" if foreign else "") + (", ends on a synchronizer's first stage" if first_stage else ""))
        stitched += len(chain)
        if index != TOP_REGISTER_CHAIN:
            lengths.append(len(chain))
    check(block.findBTerm(f"scan_in[{TOP_REGISTER_CHAIN + 1}]") is None, f"exactly {TOP_REGISTER_CHAIN + 1} chains at the top")
    check(stitched == len(flops), f"{stitched} of {len(flops)} spine scan flops on chains")
    bound = (1 + TOP_CHAIN_BALANCE) * len(clocked) / len(TOP_CLOCK_CHAINS)
    check(lengths and max(lengths) <= bound, f"longest clk chain {max(lengths, default=0)} within 2% of {len(clocked)}/{len(TOP_CLOCK_CHAINS)} "
          f"(at most {bound:.1f}); lengths {lengths}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("odb")
    parser.add_argument("--config", required=True)
    parser.add_argument("--bumps")
    parser.add_argument("--floorplan", action="store_true", help="a top before placement: no chains to check")
    args = parser.parse_args()

    if not Path(args.odb).is_file() or not Path(args.config).is_file():
        sys.exit(f"check_floorplan: {args.odb} or {args.config} is missing")
    block = odb.read_db(odb.dbDatabase.create(), args.odb).getChip().getBlock()
    if args.level == "tile":
        check_tile(block, args.config)
    else:
        check_top(block, args.config, args.bumps, args.floorplan)

    print(f"{len(failures)} failed" if failures else "all passed")
    sys.exit(1 if failures else 0)


main()

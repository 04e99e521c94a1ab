import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "mlu"))
import bumps  # noqa: E402

RAILS = ("VDD", "VSS")
SHAPES = ("STRIPE", "FOLLOWPIN")


class InputError(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise InputError(f"{path} does not exist")
    return Path(path)


def outline(path):
    found = {}
    for line in need(path).read_text().splitlines():
        words = re.match(r"export (\w+) = (.*)", line)
        if words:
            found[words[1]] = words[2].split()
    if len(found.get("DIE_AREA", [])) != 4:
        raise InputError(f"{path} gives no DIE_AREA")
    return found


# PDN SCRIPTS
def tcl_words(line):
    words, depth, word = [], 0, ""
    for char in line:
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                words.append(word)
                word = ""
                continue
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise InputError(f"unbalanced braces in: {line}")
    return words + ([word] if word else [])


def pdn_commands(path, environment):
    """(command, options) of each pdngen command, with $::env() read from the level's outline."""
    text = need(path).read_text().replace("\\\n", " ")
    commands = []
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        if not line.startswith(("add_pdn_", "define_pdn_grid")):
            continue
        words = tcl_words(line)
        options, index, floorplan = {}, 1, set()
        while index < len(words):
            name = words[index]
            if not name.startswith("-"):
                raise InputError(f"{path}: cannot read '{name}' in: {line.strip()}")
            flag = index + 1 >= len(words) or (words[index + 1].startswith("-") and not re.match(r"-\d", words[index + 1]))
            value = True if flag else words[index + 1]
            if isinstance(value, str):
                variable = re.fullmatch(r"\$::env\((\w+)\)", value)
                if variable:
                    if variable[1] not in environment:
                        raise InputError(f"{path} reads {variable[1]}, which the outline does not set")
                    value = environment[variable[1]][0]
                    floorplan.add(name[1:])
            options[name[1:]] = value
            index += 1 if flag else 2
        options["from_floorplan"] = floorplan
        commands.append((words[0], options))
    if not any(command == "add_pdn_stripe" for command, _ in commands):
        raise InputError(f"{path} adds no strap")
    return commands


def number(value):
    if value is None or value is True:
        return None
    try:
        return float(value)
    except ValueError:
        return value  # a Tcl variable, set from the bump table


# DATABASE
def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(need(path)))
    chip = db.getChip()
    if chip is None:
        raise InputError(f"{path} holds no design")
    return db, chip.getBlock()


def straps(block):
    """Centres across the strap, widths and directions of every supply strap and follow-pin by (layer, net)."""
    units = block.getDbUnitsPerMicron()
    found = {}
    for net in block.getNets():
        if net.getName() not in RAILS:
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getWireShapeType() not in SHAPES:
                    continue
                vertical = box.getDY() > box.getDX()
                centre = (box.xMin() + box.xMax()) if vertical else (box.yMin() + box.yMax())
                entry = found.setdefault((box.getTechLayer().getName(), net.getName()), (set(), set(), set()))
                entry[0].add(round(centre / 2 / units, 3))
                entry[1].add(round(min(box.getDX(), box.getDY()) / units, 3))
                entry[2].add("vertical" if vertical else "horizontal")
    return found


def landings(block):
    """For each tile instance and rail: M6 pins, M7 straps and V6 arrays where the top's M7 crosses the pins."""
    units = block.getDbUnitsPerMicron()
    m7, vias = {net: [] for net in RAILS}, {net: [] for net in RAILS}
    for net in block.getNets():
        if net.getName() not in RAILS:
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    if (via.getBottomLayer().getName(), via.getTopLayer().getName()) == ("M6", "M7"):
                        cuts = sum(1 for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT")
                        vias[net.getName()].append((*box.getViaXY(), cuts))
                elif box.getTechLayer().getName() == "M7":
                    m7[net.getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    tiles = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        transform = inst.getTransform()
        box = inst.getBBox()
        entry = {"orient": inst.getOrient(), "origin": (box.xMin() / units, box.yMin() / units), "master": inst.getMaster()}
        for net in RAILS:
            term = inst.getMaster().findMTerm(net)
            if term is None:
                raise InputError(f"{inst.getName()} has no {net} pin")
            pins = []
            for pin in term.getMPins():
                for shape in pin.getGeometry():
                    if shape.getTechLayer().getName() != "M6":
                        continue
                    low, high = odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())
                    transform.apply(low)
                    transform.apply(high)
                    pins.append((min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y())))
            if not pins:
                raise InputError(f"{inst.getName()} has no M6 shape on its {net} pin")
            crossed, arrays, missing, landed = set(), [], [], set()
            for strap in m7[net]:
                for number, pin in enumerate(pins):
                    left, right = max(strap[0], pin[0]), min(strap[2], pin[2])
                    bottom, top = max(strap[1], pin[1]), min(strap[3], pin[3])
                    if left >= right or bottom >= top:
                        continue
                    centre = round((strap[0] + strap[2]) / 2 / units, 3)
                    crossed.add(centre)
                    found = [cuts for x, y, cuts in vias[net] if left <= x <= right and bottom <= y <= top]
                    arrays += [(centre, cuts) for cuts in found]
                    if found:
                        landed.add(number)
                    else:
                        missing.append((centre, round((bottom + top) / 2 / units, 3)))
            entry[net] = {"pins": len(pins), "landed": len(landed), "straps": sorted(crossed), "arrays": arrays,
                          "missing": missing}
        tiles[inst.getName()] = entry
    if not tiles:
        raise InputError("the top database places no hardened tile")
    return dict(sorted(tiles.items(), key=lambda item: int(re.sub(r"\D", "", item[0]) or 0)))


# IR MAPS
def ir_maps(path):
    """Rows, supply, power line and verdict of the ir_maps.py report. Every line must be one that it writes."""
    rows, supply, power, verdict, failures = {}, None, None, None, []
    row = re.compile(r"(\S+)\s+(VDD|VSS)\s+([\d.]+)\s+([\d.]+|-)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(ok|FAIL)")
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        line = line.rstrip()
        found = row.fullmatch(line)
        if found:
            name, rail, top, tile, total, scaled, share, result = found.groups()
            rows[name, rail] = (float(top), None if tile == "-" else float(tile), float(total), float(scaled),
                                float(share), result)
        elif re.match(r"Supply (\S+) V\. ", line):
            supply = line
        elif line.startswith("Maps at the power of "):
            power = re.fullmatch(r"Maps at the power of (\S+): top ([\d.]+) mW with each tile, tile ([\d.]+) mW\.", line)
            if not power:
                raise InputError(f"{path} line {number} names no run and power: {line}")
            power = power.groups()
        elif re.fullmatch(r"IR MAPS (PASS|FAIL)", line):
            verdict = line
        elif line.startswith("FAIL  "):
            failures.append(line[6:])
        elif not line or line.split() == ["instance", "rail", "top", "mV", "tile", "mV", "sum", "mV", "x1.25", "mV", "%", "result"]:
            continue
        elif re.match(r"\[(INFO|WARNING) [A-Z]+-\d+\]", line):
            continue
        else:
            raise InputError(f"{path} line {number} is not a line of ir_maps.py: {line}")
    for name, value in (("supply line", supply), ("power line", power), ("verdict", verdict)):
        if value is None:
            raise InputError(f"{path} has no {name}")
    return rows, supply, power, verdict, failures


# DOCUMENT
def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return text + [rule, ""]


def pair(values, form="{}"):
    return " / ".join(form.format(value) for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-pdn", type=Path, required=True)
    parser.add_argument("--top-pdn", type=Path, required=True)
    parser.add_argument("--tile-outline", type=Path, required=True)
    parser.add_argument("--top-outline", type=Path, required=True)
    parser.add_argument("--tile-database", type=Path, required=True, help="the tile's database after its grid is built")
    parser.add_argument("--top-database", type=Path, required=True, help="the top's database after its grid is built")
    parser.add_argument("--bumps", type=Path, required=True, help="the bump table that bumps.py plan wrote")
    parser.add_argument("--bumps-tcl", type=Path, required=True, help="the M9 straps that the flow read")
    parser.add_argument("--ir", type=Path, required=True, help="the report of ir_maps.py")
    parser.add_argument("--ir-run", required=True, help="the runs that the IR maps come from")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()
    if not arguments.ir_run.strip():
        print("FAIL  no run is named for the IR maps (--ir-run)")
        return 1

    try:
        document = describe(arguments)
    except (InputError, bumps.PlanError) as error:
        print(f"FAIL  {error}")
        return 1
    arguments.output.write_text("\n".join(document))
    print(f"wrote {arguments.output}")
    return 0


def describe(arguments):
    tile_outline = outline(arguments.tile_outline)
    top_outline = outline(arguments.top_outline)
    tile_commands = pdn_commands(arguments.tile_pdn, tile_outline)
    top_commands = pdn_commands(arguments.top_pdn, top_outline)

    # BUMP TABLE
    # The table must be the one that this outline gives, and the flow must have read the straps derived from it.
    table_rows = bumps.read_table(arguments.bumps)
    array, columns, rows = bumps.sites(bumps.outline(arguments.top_outline))
    kept = [site[:5] for site in array if not site[5]]
    if [(name, net, x, y, pad) for name, net, x, y, pad in table_rows] != kept:
        raise InputError(f"{arguments.bumps} is not the bump table of {arguments.top_outline}")
    m9 = bumps.m9_straps(table_rows)
    points = bumps.m9_sources(table_rows, m9)
    flow_text = need(arguments.bumps_tcl).read_text()
    for net in RAILS:
        read = re.search(rf"set m9_straps\({net}\) \{{([^}}]*)\}}", flow_text)
        if not read or [float(x) for x in read[1].split()] != m9[net]:
            raise InputError(f"{arguments.bumps_tcl} does not hold the {net} straps of {arguments.bumps}")

    # DATABASES
    _, tile_block = read_block(arguments.tile_database)
    top_db, top_block = read_block(arguments.top_database)
    tile_built, top_built = straps(tile_block), straps(top_block)
    tiles = landings(top_block)
    tile_size = [float(value) for value in tile_outline["DIE_AREA"][2:]]
    units = top_block.getDbUnitsPerMicron()
    for name, entry in tiles.items():
        master = entry["master"]
        if [round(master.getWidth() / units, 3), round(master.getHeight() / units, 3)] != tile_size:
            raise InputError(f"{name} in {arguments.top_database} is not the size of {arguments.tile_outline}")
    for net in RAILS:
        if set(m9[net]) != top_built.get(("M9", net), (set(),))[0]:
            raise InputError(f"the M9 {net} straps of {arguments.top_database} are not those of {arguments.bumps}")

    # LAYERS
    layer_lines, floorplan_layers = [], []
    for level, commands, built, owner in (("tile", tile_commands, tile_built, "tile"),
                                          ("top", top_commands, top_built, None)):
        for command, options in commands:
            if command != "add_pdn_stripe":
                continue
            layer = options["layer"]
            width = number(options.get("width"))
            if layer == "M9":
                width = bumps.STRAP_WIDTH
            for net in RAILS:
                if (layer, net) not in built:
                    raise InputError(f"the {level} database has no {layer} {net} strap")
                if built[layer, net][1] != {round(width, 3)}:
                    raise InputError(f"the {level} database's {layer} {net} straps are {sorted(built[layer, net][1])} um wide, "
                                     f"the script's {width} um")
            if layer == "M9":
                pitch = f"{bumps.STRAP_PITCH:g} in a column, {bumps.PITCH:g} between columns"
                offset = "under the bump columns"
            elif options.get("followpins"):
                pitch, offset = f"{number(options['pitch']):g}", "cell rows"
            else:
                pitch, offset = f"{number(options['pitch']):g}", f"{number(options['offset']):g}"
            spacing = number(options.get("spacing"))
            layer_owner = owner or ("top" if layer in ("M7", "M8", "M9") else "top, spine band and channels")
            counts = pair(len(built[layer, net][0]) for net in RAILS)
            first = pair(min(built[layer, net][0]) for net in RAILS)
            if options.get("number_of_straps") and layer != "M9":
                pitch += f" ({number(options['number_of_straps']):g} pairs)"
            if options["from_floorplan"] & {"pitch", "offset", "number_of_straps"}:
                floorplan_layers.append(f"the {level}'s {layer}")
            directions = set().union(*(built[layer, net][2] for net in RAILS))
            if len(directions) != 1:
                raise InputError(f"the {level} database has {layer} straps in both directions")
            layer_lines.append((layer, layer_owner, directions.pop(), f"{width:g}",
                                f"{spacing:g}" if isinstance(spacing, float) else "-", pitch, offset, counts, first))

    connect = {}
    for command, options in top_commands:
        if command == "add_pdn_connect" and options.get("layers") == "M6 M7":
            connect[options.get("grid")] = number(options.get("cut_pitch"))
    if "tiles" not in connect:
        raise InputError(f"{arguments.top_pdn} connects no tile's M6 to M7")

    # LANDING
    land_lines, short, missing = [], [], []
    usual = Counter(cuts for entry in tiles.values() for net in RAILS for _, cuts in entry[net]["arrays"]).most_common(1)
    usual = usual[0][0] if usual else 0
    for name, entry in tiles.items():
        land_lines.append((f"``{name}``", entry["orient"], "({:.3f}, {:.3f})".format(*entry["origin"]),
                           pair(entry[net]["pins"] for net in RAILS), pair(entry[net]["landed"] for net in RAILS),
                           pair(len(entry[net]["straps"]) for net in RAILS),
                           pair(len(entry[net]["arrays"]) for net in RAILS),
                           pair(sum(cuts for _, cuts in entry[net]["arrays"]) for net in RAILS)))
        for net in RAILS:
            partial = Counter((centre, cuts) for centre, cuts in entry[net]["arrays"] if cuts != usual)
            short += [(name, net, centre, cuts, count) for (centre, cuts), count in sorted(partial.items())]
            missing += [(name, net, x, y) for x, y in entry[net]["missing"]]

    # BUMPS
    keep_out = [float(value) for value in top_outline["TOP_KEEP_OUT"]]
    dropped = [site for site in array if site[5]]

    def clearance(site):
        _, _, x, y, pad, _ = site
        dx = max(keep_out[0] - (x + pad / 2), (x - pad / 2) - keep_out[2], 0.0)
        dy = max(keep_out[1] - (y + pad / 2), (y - pad / 2) - keep_out[3], 0.0)
        return (dx * dx + dy * dy) ** 0.5

    nearest = sorted((site for site in array if not site[5]), key=clearance)[:3]
    gaps = [f"{clearance(site):.2f} um ({site[0]})" for site in nearest]
    counts = {net: sum(1 for row in table_rows if row[1] == net) for net in RAILS}
    per_bump = Counter(name for name, _, _ in points)

    # IR
    ir_rows, supply, power, verdict, failures = ir_maps(arguments.ir)
    names = list(tiles) + ["spine"]
    for name in names:
        for net in RAILS:
            if (name, net) not in ir_rows:
                raise InputError(f"{arguments.ir} has no {net} row for {name}")
    worst = max(ir_rows.items(), key=lambda item: item[1][4])
    volts = float(re.match(r"Supply (\S+) V", supply)[1])

    # TEXT
    sources = [arguments.tile_pdn, arguments.top_pdn, arguments.tile_outline, arguments.top_outline, arguments.bumps,
               arguments.bumps_tcl, arguments.tile_database, arguments.top_database, arguments.ir]
    text = [f".. Generated by scripts/grid_description.py (make grid-doc) from {', '.join(str(path) for path in sources)}.",
            f"   IR maps of {arguments.ir_run}. Edit the sources and run it again, not this file.",
            "",
            "Power grid",
            "==========",
            "",
            "The block's grid has two owners.",
            "Each tile builds M1 to M6 and presents its M6 straps as its power pins.",
            "The top builds M7 to M9 over the whole die and lands M7 on every tile's M6 pins.",
            "It also covers the spine band and the channels with the tile's pattern on M1, M2, M5 and M6.",
            f"Supply enters at {len(table_rows)} bumps on a staggered array, and M9 straps run the full height under every bump column of their rail.",
            "",
            "Layers",
            "------",
            "",
            "Widths, spacings, pitches and offsets are those of the grid scripts.",
            "Spacing is the gap between the VDD and VSS straps of a pair.",
            *([f"The pitch, offset and count of {' and '.join(floorplan_layers)} come from the floorplan, which places those straps between the edge pin groups."] if floorplan_layers else []),
            "The last two columns are read from the built grid of each level (VDD / VSS), in tile coordinates for the tile and block coordinates for the top.",
            "",
            ]
    text += table(("Layer", "Owner", "Direction", "Width (um)", "Spacing (um)", "Pitch (um)", "Offset (um)",
                   "Straps", "First centre (um)"), layer_lines)
    text += ["Landing on the tiles",
             "--------------------",
             "",
             f"The top's M7 straps cross each tile and land on its M6 pins through V6 arrays at a cut pitch of {connect['tiles']:g} um.",
             f"The table counts, for each rail (VDD / VSS), the tile's M6 pins, those with at least one via, the M7 straps that cross them, the arrays placed at the crossings and their cuts, from {arguments.top_database}.",
             f"A full crossing holds {usual} cuts.",
             "Origins are the lower-left corners of the placed tiles in um.",
             ""]
    text += table(("Tile", "Orient", "Origin (um)", "M6 pins", "Pins landed", "M7 straps", "V6 arrays", "Cuts"), land_lines)
    if short:
        text += ["Where an M7 strap crosses the ends of the pins at a tile's edge, only part of its width lies over them, so its arrays hold fewer cuts:", ""]
        text += [f"* ``{name}`` {net}, the strap at x = {centre:.3f} um: {count} arrays of {cuts} cuts" for name, net, centre, cuts, count in short]
        text += [""]
    if missing:
        text += ["These crossings have no via:", ""]
        text += [f"* ``{name}`` {net} at ({x:.3f}, {y:.3f}) um" for name, net, x, y in missing]
    else:
        text += ["Every crossing of an M7 strap with an M6 pin of its own rail has a via."]
    text += ["",
             "Bumps",
             "-----",
             "",
             f"Each rail has its own {bumps.PITCH:g} um grid, and the two are offset by {bumps.PITCH / 2:g} um in x and y.",
             f"The array therefore has {columns} columns and {rows} rows {bumps.PITCH / 2:g} um apart, centred on the die, with VDD on the even rows and VSS on the odd ones.",
             f"There are {counts['VDD']} VDD and {counts['VSS']} VSS bumps with {table_rows[0][4]:g} um square pads, named by net, row and column from the south-west.",
             ]
    if dropped:
        text += [f"The sites whose pads would overlap the keep-out are dropped: {', '.join(site[0] for site in dropped)}."]
    else:
        text += ["No site of the array overlaps the keep-out, so none is dropped.",
                 "The nearest pads clear it by " + ", ".join(gaps[:-1]) + " and " + gaps[-1] + "."]
    per_pad = f"{min(per_bump.values())}" if min(per_bump.values()) == max(per_bump.values()) else \
        f"{min(per_bump.values())} to {max(per_bump.values())}"
    text += [f"Under every pad lie {bumps.STRAPS} M9 straps of its rail, {bumps.STRAP_WIDTH:g} um wide and {bumps.STRAP_PITCH:g} um apart, "
             f"and the sign-off configuration takes {per_pad} supply points on them for each bump.",
             "Positions are pad centres in um from the block's south-west corner, and the table is that of the bump assignment handed over with the block.",
             ""]
    text += table(("Bump", "Net", "x (um)", "y (um)", "Pad (um)"),
                  [(name, net, f"{x:.3f}", f"{y:.3f}", f"{pad:g}") for name, net, x, y, pad in table_rows])
    text += ["IR drop",
             "-------",
             "",
             f"The figures come from {arguments.ir_run}, as scripts/ir_maps.py reported them in {arguments.ir}.",
             f"The maps were computed at {volts:.3f} V and at the power of the bench run {power[0]}: {power[1]} mW for the top with its tiles and {power[2]} mW for one tile.",
             "The top's drop over each tile is added to the tile's own worst drop, and the sum is scaled to 1.25 times peak power.",
             "The limit is 3% per rail, and the Specification (Power grid) splits it between the two levels.",
             "",
             ]
    ir_lines = []
    for name in names:
        line = [f"``{name}``" if name != "spine" else "spine"]
        for net in RAILS:
            top, tile, _, scaled, share, _ = ir_rows[name, net]
            line += [f"{top:.3f}", "-" if tile is None else f"{tile:.3f}", f"{scaled:.3f}", f"{share:.2f}"]
        ir_lines.append(line)
    text += table(("Instance", "VDD top mV", "VDD tile mV", "VDD at 1.25x mV", "VDD %",
                   "VSS top mV", "VSS tile mV", "VSS at 1.25x mV", "VSS %"), ir_lines)
    (worst_name, worst_rail), worst_row = worst
    top_worst = max((row[0], name, rail) for (name, rail), row in ir_rows.items() if name != "spine")
    tile_worst = max((row[1], rail) for (name, rail), row in ir_rows.items() if row[1] is not None)
    text += [f"The worst is ``{worst_name}`` on {worst_rail} at {worst_row[4]:.2f}% ({worst_row[3]:.3f} mV of {volts * 1e3:.0f} mV).",
             f"At the workload's power the top's worst drop over a tile is {top_worst[0]:.3f} mV ({100 * top_worst[0] / (volts * 1e3):.2f}%, "
             f"``{top_worst[1]}`` on {top_worst[2]}), and the tile's own worst is {tile_worst[0]:.3f} mV ({100 * tile_worst[0] / (volts * 1e3):.2f}%, {tile_worst[1]}).",
             f"The report ends with ``{verdict}``."]
    if failures:
        text += ["It lists these failures:", ""] + [f"* {failure}" for failure in failures]
    text += [""]
    return text


if __name__ == "__main__":
    sys.exit(main())

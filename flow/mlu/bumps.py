import csv
import re
import sys
from pathlib import Path

# BUMP ARRAY
# Each rail has its own 50 um grid. The two grids are offset by half a pitch in x and y, so the array is
# staggered with VDD and VSS alternating row by row, and every bump's nearest neighbours are on the other rail.
PITCH = 50.0
PAD = 16.0  # bump pad, square

# M9 LANDING
STRAPS = 4  # M9 straps of the bump's rail under each pad
STRAP_WIDTH = 1.6
STRAP_PITCH = 4.6  # pdngen drops a strap of this width closer than 3 um to the next
POINT_STEP = 3.2  # source points along each strap inside the pad

GRID_LAYERS = ("M1", "M2", "M5", "M6", "M7", "M8", "M9")
TABLE_HEADER = ["bump", "net", "x_um", "y_um", "pad_um"]
NETS = ("VDD", "VSS")


class PlanError(Exception):
    pass


def outline(path):
    if not Path(path).is_file():
        raise PlanError(f"{path} does not exist")
    found = {}
    for line in Path(path).read_text().splitlines():
        words = re.match(r"export (\w+) = (.*)", line)
        if words:
            try:
                found[words[1]] = [float(value) for value in words[2].split()]
            except ValueError:
                raise PlanError(f"{path}: {words[1]} is not a list of numbers") from None
    for key, length in (("DIE_AREA", 4), ("TOP_KEEP_OUT", 4)):
        if len(found.get(key, [])) != length:
            raise PlanError(f"{path} gives no {key} of {length} numbers")
    return found


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def sites(shape):
    """Every site of the array as (name, net, x, y, pad, over the keep-out), row by row from the south."""
    width, height = shape["DIE_AREA"][2:]
    keep_out = shape["TOP_KEEP_OUT"]

    # Rows and columns are PITCH / 2 apart, centred on the die, with every pad inside it.
    step = PITCH / 2
    columns = int((width - PAD) // step) + 1
    rows = int((height - PAD) // step) + 1
    x0 = (width - (columns - 1) * step) / 2
    y0 = (height - (rows - 1) * step) / 2
    found = []
    for row in range(rows):
        for column in range(row % 2, columns, 2):
            x, y = round(x0 + column * step, 3), round(y0 + row * step, 3)
            net = "VDD" if row % 2 == 0 else "VSS"
            pad = (x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)
            found.append((f"{net}_{row}_{column}", net, x, y, PAD, overlaps(pad, keep_out)))
    return found, columns, rows


def read_table(path):
    """(bump, net, x, y, pad) rows of a bump table, in its own order."""
    if not Path(path).is_file():
        raise PlanError(f"{path} does not exist")
    with open(path, newline="") as stream:
        lines = list(csv.reader(stream))
    if not lines or lines[0] != TABLE_HEADER:
        raise PlanError(f"{path}: the first line is not {','.join(TABLE_HEADER)}")
    table, names = [], set()
    for number, line in enumerate(lines[1:], 2):
        try:
            name, net, x, y, pad = line
            row = (name, net, float(x), float(y), float(pad))
        except ValueError:
            raise PlanError(f"{path} line {number} is not a bump: {','.join(line)}") from None
        if net not in NETS or name in names or row[4] <= STRAP_WIDTH:
            raise PlanError(f"{path} line {number} has an unknown net, a repeated name or too small a pad")
        names.add(name)
        table.append(row)
    if not table:
        raise PlanError(f"{path} lists no bump")
    return table


def m9_straps(table):
    """M9 strap centres of each rail, STRAPS under every bump column of the table.

    A strap runs the full die height, so it also passes a site that was dropped at the keep-out."""
    straps = {}
    for net in NETS:
        columns = sorted({x for _, bump_net, x, _, _ in table if bump_net == net})
        straps[net] = [round(x + (index - (STRAPS - 1) / 2) * STRAP_PITCH, 3) for x in columns for index in range(STRAPS)]
    return straps


def m9_sources(table, straps):
    """(bump, strap x, y) supply points along every strap of its rail that lies under each pad."""
    points = []
    for name, net, x, y, pad in table:
        count = int((pad - STRAP_WIDTH) // POINT_STEP) + 1
        first = y - (count - 1) * POINT_STEP / 2
        for strap in (s for s in straps[net] if abs(s - x) <= pad / 2 - STRAP_WIDTH / 2):
            points += [(name, strap, round(first + index * POINT_STEP, 3)) for index in range(count)]
    return points


def plan(outline_file, floorplan_dir, handoff_dir, sources_file):
    array, columns, rows = sites(outline(outline_file))

    # BUMP TABLE
    handoff_dir.mkdir(parents=True, exist_ok=True)
    with open(handoff_dir / "bumps.csv", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(TABLE_HEADER)
        for name, net, x, y, pad, dropped in array:
            if not dropped:
                writer.writerow([name, net, f"{x:.3f}", f"{y:.3f}", f"{pad:.1f}"])

    # The flow's straps and the sign-off sources are read back from the written table, so both follow it exactly.
    table = read_table(handoff_dir / "bumps.csv")
    straps = m9_straps(table)
    points = m9_sources(table, straps)

    # FLOW
    floorplan_dir.mkdir(parents=True, exist_ok=True)
    with open(floorplan_dir / "bumps.tcl", "w") as out:
        out.write(f"set m9_strap_width {STRAP_WIDTH}\n")
        for net, xs in straps.items():
            out.write(f"set m9_straps({net}) {{{' '.join(f'{x:.3f}' for x in xs)}}}\n")

    # SIGN-OFF SOURCES
    nets = {name: net for name, net, _, _, _ in table}
    Path(sources_file).parent.mkdir(parents=True, exist_ok=True)
    with open(sources_file, "w") as out:
        out.write("# Generated by flow/mlu/bumps.py from the die outline: M9 points under each bump pad.\n")
        out.write("[power]\n")
        for net in NETS:
            out.write(f"sources.{net} = [\n")
            for name, x, y in points:
                if nets[name] == net:
                    out.write(f'  ["M9", {x:.3f}, {y:.3f}],\n')
            out.write("]\n")

    # SUMMARY
    counts = {net: sum(1 for bump in table if bump[1] == net) for net in NETS}
    sources = {net: sum(1 for name, _, _ in points if nets[name] == net) for net in NETS}
    dropped = [site[0] for site in array if site[5]]
    lines = [f"bump array {columns} columns x {rows} rows, {PITCH / 2:g} um apart, pad {PAD:g} um",
             f"bumps VDD {counts['VDD']}, VSS {counts['VSS']}, dropped over the keep-out {len(dropped)}"
             + (f" ({' '.join(dropped)})" if dropped else ""),
             f"M9 straps VDD {len(straps['VDD'])}, VSS {len(straps['VSS'])} ({STRAPS} of {STRAP_WIDTH} um under each bump column)",
             f"source points VDD {sources['VDD']}, VSS {sources['VSS']}"]
    (handoff_dir / "bumps.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def describe(odb_file, handoff_dir):
    # The grid as built: straps by layer, net, direction, width and pitch, read from the database's special wires.
    import odb

    db = odb.read_db(odb.dbDatabase.create(), odb_file)
    units = db.getTech().getDbUnitsPerMicron()
    block = db.getChip().getBlock()
    straps, vias = {}, {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    name = box.getBlockVia().getName() if box.getBlockVia() else box.getTechVia().getName()
                    found = re.match(r"via(\d)_(\d)|VIA(\d)(\d)", name)
                    layers = "-".join(f"M{level}" for level in found.groups() if level) if found else name
                    key = (net.getName(), layers)
                    vias[key] = vias.get(key, 0) + 1
                    continue
                layer = box.getTechLayer().getName()
                if layer not in GRID_LAYERS:
                    continue
                vertical = box.getDY() > box.getDX()
                width = min(box.getDX(), box.getDY()) / units
                where = (box.xMin() + box.xMax()) / 2 / units if vertical else (box.yMin() + box.yMax()) / 2 / units
                straps.setdefault((layer, net.getName(), "vertical" if vertical else "horizontal", round(width, 3)), set()).add(round(where, 3))
    handoff_dir.mkdir(parents=True, exist_ok=True)
    with open(handoff_dir / "grid.csv", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["layer", "net", "direction", "width_um", "straps", "first_um", "last_um", "typical_pitch_um"])
        for (layer, net, direction, width), places in sorted(straps.items()):
            places = sorted(places)
            gaps = [round(b - a, 3) for a, b in zip(places, places[1:])]
            pitch = max(set(gaps), key=gaps.count) if gaps else 0.0
            writer.writerow([layer, net, direction, f"{width:.3f}", len(places), f"{places[0]:.3f}", f"{places[-1]:.3f}", f"{pitch:.3f}"])
    with open(handoff_dir / "vias.csv", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["net", "layers", "vias"])
        for (net, layers), count in sorted(vias.items()):
            writer.writerow([net, layers, count])
    print((handoff_dir / "grid.csv").read_text())
    print((handoff_dir / "vias.csv").read_text())


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "plan":
        try:
            plan(sys.argv[2], Path(sys.argv[3]), Path(sys.argv[4]), sys.argv[5])
        except PlanError as error:
            sys.exit(f"bumps.py: {error}")
    elif len(sys.argv) == 4 and sys.argv[1] == "describe":
        describe(sys.argv[2], Path(sys.argv[3]))
    else:
        sys.exit("bumps.py plan OUTLINE FLOORPLAN_DIR HANDOFF_DIR SOURCES_TOML | describe ODB HANDOFF_DIR")

import math
import re
import sys
from pathlib import Path

import odb

# OUTLINE TARGETS
ASPECT = 3.0
CHANNEL = 10.0  # between tiles in a row, 12 at most
MARGIN = 10.0  # west and east of the tile rows
EDGE_GAP = 1.0  # die edge to a tile's outer edge
MIN_SPINE = 40.0
KEEP_OUT = 24.0  # square, centred on the east edge

# EDGE PINS
EDGE_LAYERS = ("M4", "M6")  # west and east, each pin two tracks from the next on its layer
PIN_LENGTH = 0.192
TILE_CLEARANCE = 0.5  # band edge to the first pin
KEEP_OUT_CLEARANCE = 1.0
EAST_FILL = 0.75  # share of the east slots that egress may take before its span grows


def microns(value):
    return value / units


def dbu(value):
    return int(round(value * units))


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def bit_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else -1


def bus(names, base, descending=True):
    return sorted((name for name in names if re.fullmatch(rf"{base}(\[\d+\])?", name)), key=bit_index, reverse=descending)


def tracks(layer_name):
    # The platform's own track script, since the synthesized database has no tracks yet.
    for line in Path(track_script).read_text().splitlines():
        words = line.split()
        if words[:2] == ["make_tracks", layer_name]:
            options = dict(zip(words[2::2], map(float, words[3::2])))
            return options["-y_offset"], options["-y_pitch"]
    sys.exit(f"floorplan: {track_script} makes no {layer_name} tracks")


# DESIGN
synth_db, track_script, out_dir = sys.argv[1], sys.argv[2], Path(sys.argv[3])
db = odb.read_db(odb.dbDatabase.create(), synth_db)
tech = db.getTech()
units = tech.getDbUnitsPerMicron()
block = db.getChip().getBlock()
tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
if [inst.getName() for inst in tiles] != [f"u_tile_{index}" for index in range(8)]:
    sys.exit(f"floorplan: expected u_tile_0 to u_tile_7, found {[inst.getName() for inst in tiles]}")
master = tiles[0].getMaster()
tile_width, tile_height = microns(master.getWidth()), microns(master.getHeight())
site = next(site for lib in db.getLibs() for site in lib.getSites() if site.getName() == "asap7sc7p5t")
site_width, row_height = microns(site.getWidth()), microns(site.getHeight())

# PLACEMENT GRID
# Tile origins sit on a common multiple of the site and the vertical pitches, so every tile pin lands on a top track.
vertical = [dbu(site_width)] + [tech.findLayer(name).getPitch() for name in ("M3", "M5")]
x_grid = microns(math.lcm(*vertical))
y_grid = 2 * row_height

# OUTLINE
columns = [snap_up(MARGIN, x_grid)]
for index in range(1, 4):
    columns.append(snap_up(columns[-1] + tile_width + CHANNEL, x_grid))
channels = [columns[index + 1] - columns[index] - tile_width for index in range(3)]
die_width = snap_up(columns[-1] + tile_width + MARGIN, x_grid)
die_height = snap_up(max(die_width / ASPECT, 2 * (tile_height + EDGE_GAP) + MIN_SPINE), y_grid)
south_y = EDGE_GAP
north_y = die_height - EDGE_GAP - tile_height
band = (south_y + tile_height, north_y)
if max(channels) > 12.0:
    sys.exit(f"floorplan: channels of {max(channels):.3f} um exceed 12 um")

middle = die_height / 2
keep_out = (die_width - KEEP_OUT, middle - KEEP_OUT / 2, die_width, middle + KEEP_OUT / 2)
if keep_out[1] < band[0] or keep_out[3] > band[1]:
    sys.exit("floorplan: the keep-out does not fit in the spine band")

placements = []
for index, inst in enumerate(tiles):
    column, north = index % 4, index < 4
    placements.append((inst.getName(), columns[column], north_y if north else south_y, "R0" if north else "MX"))

# TILE PINS
# A top port on the net of an outer-edge tile pin is placed straight over that pin, on its layer.
def outer_shapes(term):
    for mpin in term.getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is not None and box.yMax() == master.getHeight():
                return box
    return None


over_tiles = {"north": [], "south": []}
tile_pin_counts = []
for (name, x, y, orient), inst in zip(placements, tiles):
    count = 0
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        box = outer_shapes(iterm.getMTerm())
        if box is None:
            continue
        ports = list(net.getBTerms())
        if len(ports) != 1:
            sys.exit(f"floorplan: {name}/{iterm.getMTerm().getName()} should meet exactly one port")
        centre = x + microns((box.xMin() + box.xMax()) / 2)
        edge = "north" if orient == "R0" else "south"
        over_tiles[edge].append((ports[0].getName(), box.getTechLayer().getName(), centre,
                                 die_height if edge == "north" else 0.0, microns(box.getDX()), PIN_LENGTH))
        count += 1
    tile_pin_counts.append(count)

# EDGE SLOTS
# Slots are every second track of each edge layer; a group takes slots spread evenly over its span.
def slots(low, high):
    found = []
    for layer in EDGE_LAYERS:
        origin, step = tracks(layer)
        y = origin + math.ceil((low - origin) / step) * step
        while y <= high + 1e-9:
            if round((y - origin) / step) % 2 == 0:
                found.append((round(y, 4), layer))
            y += step
    return sorted(found)


def spread(names, low, high):
    free = slots(low, high)
    if len(free) < len(names):
        sys.exit(f"floorplan: {len(names)} pins do not fit between {low:.3f} and {high:.3f} ({len(free)} slots)")
    chosen = [free[int((index + 0.5) * len(free) / len(names))] for index in range(len(names))]
    return [(name, layer, y) for name, (y, layer) in zip(names, chosen)], len(free)


def grow(names, fixed, direction, limit):
    # The span starts at the keep-out and grows away from it until the group fills at most EAST_FILL of its slots.
    far = fixed
    while True:
        far += direction * 0.5
        low, high = sorted((fixed, far))
        if len(slots(low, high)) * EAST_FILL >= len(names) or (far - limit) * direction >= 0:
            return spread(names, low, high)


ports = {bterm.getName() for bterm in block.getBTerms()}
west = bus(ports, "reg_clk") + bus(ports, "reg_rst_n") + bus(ports, "reg_req") + bus(ports, "reg_write") + bus(ports, "reg_addr")
west += bus(ports, "reg_wdata") + bus(ports, "reg_ack") + bus(ports, "reg_rdata")
flit = bus(ports, "ingress_flit")
west += flit[:len(flit) // 2] + bus(ports, "clk") + bus(ports, "rst_n") + bus(ports, "ingress_valid") + bus(ports, "ingress_credit")
west += flit[len(flit) // 2:] + bus(ports, "scan_en") + bus(ports, "test_mode") + bus(ports, "scan_in") + bus(ports, "scan_out")
west_pins, west_slots = spread(west, band[0] + TILE_CLEARANCE, band[1] - TILE_CLEARANCE)

egress = bus(ports, "egress_flit")
egress_north = bus(ports, "egress_valid") + egress[:len(egress) // 2]
egress_south = egress[len(egress) // 2:] + bus(ports, "egress_credit")
east_north, north_slots = grow(egress_north, keep_out[3] + KEEP_OUT_CLEARANCE, +1, die_height - EDGE_GAP)
east_south, south_slots = grow(egress_south, keep_out[1] - KEEP_OUT_CLEARANCE, -1, EDGE_GAP)
east_south.reverse()

placed = [pin[0] for pins in over_tiles.values() for pin in pins] + [pin[0] for pin in west_pins + east_north + east_south]
if sorted(placed) != sorted(ports):
    sys.exit(f"floorplan: ports without a place: {sorted(set(ports) - set(placed))[:8]}")

# OUTPUT
out_dir.mkdir(parents=True, exist_ok=True)
halo_x = snap_up(max(channels) / 2, site_width)
halo_y = snap_up(EDGE_GAP, row_height)
with open(out_dir / "outline.mk", "w") as out:
    out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
    out.write(f"export CORE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
    out.write("# Rows are cut across the whole channel width, and within the outer gap above and below each tile.\n")
    out.write(f"export MACRO_ROWS_HALO_X = {halo_x:.3f}\n")
    out.write(f"export MACRO_ROWS_HALO_Y = {halo_y:.3f}\n")
    out.write(f"export TOP_KEEP_OUT = {' '.join(f'{value:.3f}' for value in keep_out)}\n")
    out.write(f"export TOP_BAND = {band[0]:.3f} {band[1]:.3f}\n")

with open(out_dir / "floorplan.tcl", "w") as out:
    out.write("# TILES\n")
    for name, x, y, orient in placements:
        out.write(f"place_macro -macro_name {name} -location {{{x:.3f} {y:.3f}}} -orientation {orient}\n")
        out.write(f"[[ord::get_db_block] findInst {name}] setPlacementStatus FIRM\n")

    out.write("\n# CHANNELS\n")
    for column in range(3):
        left, right = columns[column] + tile_width, columns[column + 1]
        out.write(f"create_blockage -region {{{left:.3f} {north_y:.3f} {right:.3f} {die_height:.3f}}}\n")
        out.write(f"create_blockage -region {{{left:.3f} 0.000 {right:.3f} {south_y + tile_height:.3f}}}\n")

    out.write("\n# KEEP-OUT\n")
    out.write("# The thermal diode and process monitor take this square: no cells, and no signal wires up to M7.\n")
    box = " ".join(f"{value:.3f}" for value in keep_out)
    out.write(f"create_blockage -region {{{box}}}\n")
    out.write("set block [ord::get_db_block]\n")
    out.write("foreach layer {M1 M2 M3 M4 M5 M6 M7} {\n")
    out.write("  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] "
              + " ".join(str(dbu(value)) for value in keep_out) + "\n}\n")

    out.write("\n# PINS OVER THE TILES\n")
    for edge in ("north", "south"):
        for name, layer, x, y, width, length in over_tiles[edge]:
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                      f"-pin_size {{{width:.3f} {length:.3f}}} -force_to_die_boundary\n")

    for title, pins, x in (("WEST PINS", west_pins, 0.0), ("EAST PINS", east_north + east_south, die_width)):
        out.write(f"\n# {title}\n")
        for name, layer, y in pins:
            width = microns(tech.findLayer(layer).getWidth())
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                      f"-pin_size {{{PIN_LENGTH:.3f} {width:.3f}}} -force_to_die_boundary\n")

# SUMMARY
def span(pins):
    return f"{min(pin[-1] for pin in pins):.3f} to {max(pin[-1] for pin in pins):.3f}"


m5 = tech.findLayer("M5").getPitch()
lines = [
    f"tile {tile_width:.3f} x {tile_height:.3f}",
    f"die {die_width:.3f} x {die_height:.3f} (aspect {die_width / die_height:.2f})",
    "tile columns " + ", ".join(f"{x:.3f}" for x in columns),
    f"tile rows south {south_y:.3f} (MX), north {north_y:.3f} (R0)",
    "channels " + ", ".join(f"{width:.3f}" for width in channels),
    f"margins west {columns[0]:.3f}, east {die_width - columns[-1] - tile_width:.3f}",
    f"spine band {band[0]:.3f} to {band[1]:.3f} ({band[1] - band[0]:.3f})",
    f"keep-out {box}",
    f"north pins {len(over_tiles['north'])}, {' '.join(map(str, tile_pin_counts[:4]))} a tile, "
    f"{dbu(tile_width) // m5} M5 tracks a tile",
    f"south pins {len(over_tiles['south'])}, {' '.join(map(str, tile_pin_counts[4:]))} a tile, "
    f"{dbu(tile_width) // m5} M5 tracks a tile",
    f"west pins {len(west_pins)} in {west_slots} slots, {span(west_pins)}",
    f"east pins {len(east_north) + len(east_south)}: north {len(east_north)} in {north_slots} slots, {span(east_north)}; "
    f"south {len(east_south)} in {south_slots} slots, {span(east_south)}",
]
(out_dir / "summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0
PEAK_SCALE = 1.25
SCALE = 2  # pixels per um
LEVELS = 240  # palette entries for the colour ramp
RAMP = ((20, 20, 90), (30, 110, 210), (40, 190, 130), (240, 220, 40), (220, 40, 30))

# 3 x 5 glyphs for the labels
FONT = {
    "0": ("###", "#.#", "#.#", "#.#", "###"), "1": (".#.", "##.", ".#.", ".#.", "###"),
    "2": ("###", "..#", "###", "#..", "###"), "3": ("###", "..#", ".##", "..#", "###"),
    "4": ("#.#", "#.#", "###", "..#", "..#"), "5": ("###", "#..", "###", "..#", "###"),
    "6": ("###", "#..", "###", "#.#", "###"), "7": ("###", "..#", ".#.", ".#.", ".#."),
    "8": ("###", "#.#", "###", "#.#", "###"), "9": ("###", "#.#", "###", "..#", "###"),
    ".": ("...", "...", "...", "...", ".#."), " ": ("...", "...", "...", "...", "..."),
    "%": ("#.#", "..#", ".#.", "#..", "#.#"), "=": ("...", "###", "...", "###", "..."),
    "A": (".#.", "#.#", "###", "#.#", "#.#"), "D": ("##.", "#.#", "#.#", "#.#", "##."),
    "E": ("###", "#..", "##.", "#..", "###"), "I": ("###", ".#.", ".#.", ".#.", "###"),
    "K": ("#.#", "#.#", "##.", "#.#", "#.#"), "L": ("#..", "#..", "#..", "#..", "###"),
    "M": ("#.#", "###", "#.#", "#.#", "#.#"), "O": ("###", "#.#", "#.#", "#.#", "###"),
    "P": ("###", "#.#", "###", "#..", "#.."), "R": ("##.", "#.#", "##.", "#.#", "#.#"),
    "S": ("###", "#..", "###", "..#", "###"), "T": ("###", ".#.", ".#.", ".#.", ".#."),
    "V": ("#.#", "#.#", "#.#", "#.#", ".#."), "X": ("#.#", "#.#", ".#.", "#.#", "#.#"),
    "+": ("...", ".#.", "###", ".#.", "..."), "W": ("#.#", "#.#", "#.#", "###", "#.#"),
    "N": ("##.", "#.#", "#.#", "#.#", "#.#"), "U": ("#.#", "#.#", "#.#", "#.#", "###"),
}


class InputError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise InputError(f"{path} does not exist")
    return path


def supply_volts(level):
    found = re.search(r"^Supply voltage\s*:\s*(\S+) V", need(level / "ir" / "VDD.log").read_text(), re.M)
    if not found:
        raise InputError(f"{level}/ir/VDD.log states no supply voltage")
    return float(found[1])


def drops(level, rail, volts):
    """(x, y, drop in V) of every node of the rail's map."""
    path = need(level / "ir" / f"{rail}.voltage.csv")
    nodes = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        for number, row in enumerate(reader, 2):
            try:
                x, y, value = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise InputError(f"{path} line {number} is not a node: {row}") from None
            nodes.append((x, y, value if rail == "VSS" else volts - value))
    if not nodes:
        raise InputError(f"{path} holds no nodes")
    return nodes


def def_header(path):
    """Units and die of a DEF, and its hardened tile placements (name, x, y, orientation) in um."""
    units, die, tiles = None, None, []
    with open(need(path)) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2:4]
            else:
                found = re.match(r"\s*- (\S+) mlu_tile \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
                if found:
                    tiles.append((found[1], float(found[2]), float(found[3]), found[4]))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None:
        raise InputError(f"{path} has no UNITS or DIEAREA line")
    return [value / units for value in die], [(name, x / units, y / units, orient) for name, x, y, orient in tiles]


def colour_ramp():
    palette = []
    for level in range(LEVELS):
        position = level / (LEVELS - 1) * (len(RAMP) - 1)
        low = min(int(position), len(RAMP) - 2)
        share = position - low
        palette.append(tuple(round(a + (b - a) * share) for a, b in zip(RAMP[low], RAMP[low + 1])))
    return palette


def write_png(path, width, height, pixels, palette):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    raw = b"".join(b"\x00" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off output folder")
    parser.add_argument("--tile", type=Path, required=True, help="the tile's sign-off output folder")
    parser.add_argument("--output", type=Path, required=True, help="folder for the picture")
    arguments = parser.parse_args()

    try:
        volts = supply_volts(arguments.top)
        if abs(supply_volts(arguments.tile) - volts) > 1e-6:
            raise InputError("the two levels' maps ran at different supplies")
        die, tiles = def_header(arguments.top / "layout" / "final.def")
        tile_size, _ = def_header(arguments.tile / "layout" / "final.def")
        if not tiles:
            raise InputError(f"{arguments.top}/layout/final.def places no mlu_tile")
        maps = {(level, rail): drops(folder, rail, volts)
                for level, folder in (("top", arguments.top), ("tile", arguments.tile)) for rail in RAILS}
    except InputError as error:
        print(f"FAIL  {error}")
        return 1

    # WORST RAIL
    # Inside a tile the picture shows the tile's own map plus the top's worst drop over that tile, as the
    # per-instance figures do.
    boxes = {name: (x, y, x + tile_size[0], y + tile_size[1]) for name, x, y, _ in tiles}

    def inside(x, y, box):
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    offsets, worst = {}, {}
    for rail in RAILS:
        top = maps["top", rail]
        offsets[rail] = {name: max((drop for x, y, drop in top if inside(x, y, box)), default=0.0) for name, box in boxes.items()}
        tile_worst = max(drop for _, _, drop in maps["tile", rail])
        worst[rail] = max(max(drop for _, _, drop in top), max(offsets[rail].values()) + tile_worst)
    rail = max(RAILS, key=lambda name: worst[name])

    # RASTER
    width, height = round(die[0] * SCALE), round(die[1] * SCALE)
    grid = [None] * (width * height)

    def put(x, y, drop):
        column, row = min(int(x * SCALE), width - 1), min(int((die[1] - y) * SCALE), height - 1)
        if 0 <= column and 0 <= row and (grid[row * width + column] is None or grid[row * width + column] < drop):
            grid[row * width + column] = drop

    for x, y, drop in maps["top", rail]:
        if not any(inside(x, y, box) for box in boxes.values()):
            put(x, y, drop)
    for name, origin_x, origin_y, orient in tiles:
        if orient not in ("N", "FS"):
            raise SystemExit(f"FAIL  {name} is placed {orient}, and only N and FS are drawn")
        for x, y, drop in maps["tile", rail]:
            put(origin_x + x, origin_y + (tile_size[1] - y if orient == "FS" else y), drop + offsets[rail][name])

    # Cells leave gaps between their nodes, so empty pixels take their neighbours' worst drop.
    for _ in range(4):
        filled = grid[:]
        for index, value in enumerate(grid):
            if value is not None:
                continue
            row, column = divmod(index, width)
            around = [grid[r * width + c] for r in (row - 1, row, row + 1) for c in (column - 1, column, column + 1)
                      if 0 <= r < height and 0 <= c < width and grid[r * width + c] is not None]
            if around:
                filled[index] = max(around)
        grid = filled

    # COLOURS
    palette = colour_ramp() + [(0, 0, 0), (255, 255, 255), (128, 128, 128)]
    black, white, grey = LEVELS, LEVELS + 1, LEVELS + 2
    limit = LIMIT_PCT / 100 * volts
    pixels = [black if value is None else min(LEVELS - 1, int(PEAK_SCALE * value / limit * (LEVELS - 1))) for value in grid]

    for box in boxes.values():
        left, right = int(box[0] * SCALE), min(int(box[2] * SCALE), width - 1)
        top, bottom = max(int((die[1] - box[3]) * SCALE), 0), min(int((die[1] - box[1]) * SCALE), height - 1)
        for column in range(left, right + 1):
            pixels[top * width + column] = pixels[bottom * width + column] = white
        for row in range(top, bottom + 1):
            pixels[row * width + left] = pixels[row * width + right] = white

    # SCALE BAR AND LABELS
    band = 40
    pixels += [black] * (width * band)
    height += band
    bar_left, bar_right, bar_top = 10, width // 2, height - band + 8
    for column in range(bar_left, bar_right):
        level = int((column - bar_left) / (bar_right - bar_left - 1) * (LEVELS - 1))
        for row in range(bar_top, bar_top + 10):
            pixels[row * width + column] = level

    def label(text, left, top, size=2):
        for position, char in enumerate(text):
            for row, line in enumerate(FONT[char]):
                for column, mark in enumerate(line):
                    if mark != "#":
                        continue
                    for dy in range(size):
                        for dx in range(size):
                            x, y = left + (position * 4 + column) * size + dx, top + row * size + dy
                            if 0 <= x < width and 0 <= y < height:
                                pixels[y * width + x] = white

    label("0", bar_left, bar_top + 13)
    end = f"{limit * 1e3:.1f} MV = {LIMIT_PCT:g}%"
    label(end, bar_right - len(end) * 8, bar_top + 13)
    peak = PEAK_SCALE * worst[rail]
    label(f"{rail} DROP AT {PEAK_SCALE:g}X PEAK   WORST {peak * 1e3:.2f} MV = {100 * peak / volts:.2f}%", bar_right + 20, bar_top)

    arguments.output.mkdir(parents=True, exist_ok=True)
    picture = arguments.output / f"ir_{rail}.png"
    write_png(picture, width, height, pixels, palette)
    print(f"{rail} is the worse rail: {peak * 1e3:.2f} mV ({100 * peak / volts:.2f}%) at {PEAK_SCALE} times peak, "
          f"against {worst[RAILS[0] if rail == RAILS[1] else RAILS[1]] * PEAK_SCALE * 1e3:.2f} mV on the other")
    print(f"colour scale 0 to {limit * 1e3:.1f} mV ({LIMIT_PCT:g}% of {volts:.3f} V) at {PEAK_SCALE} times peak")
    print(f"wrote {picture} ({picture.stat().st_size} bytes, {width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

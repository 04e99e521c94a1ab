"""Targets that sign-off does not measure: SLVT share, tile utilization, channel widths and placed cells.

Run with openroad -python: targets.py tile DB | targets.py top DB. Exits 1 on a missed target.
"""

import argparse
import collections
import sys

import odb

SLVT_LIMIT_PCT = 35.0
TILE_UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 2.0
CHANNEL_LIMIT_UM = 12.0
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(NOT_LOGIC)]


def slvt_share(cells):
    flavours = collections.Counter(inst.getMaster().getName().rsplit("_", 1)[-1] for inst in cells)
    return 100.0 * flavours["SL"] / max(1, len(cells)), flavours


def report(name, passed, text):
    print(f"{'ok  ' if passed else 'FAIL'}  {name}: {text}")
    return passed


def check_tile(block):
    cells = logic_cells(block)
    share, flavours = slvt_share(cells)
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units / units
    taps = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("TAPCELL")]
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells + taps) / units / units
    utilization = 100.0 * area / core_area
    results = [
        report("placed cells", True, f"{len(cells)} ({dict(flavours)})"),
        report("SLVT share", share <= SLVT_LIMIT_PCT, f"{share:.1f}% of cells, at most {SLVT_LIMIT_PCT}%"),
        report("utilization", abs(utilization - TILE_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
               f"{utilization:.1f}% of {core_area:.0f} um2, target {TILE_UTILIZATION_PCT}% within {UTILIZATION_TOLERANCE_PCT} points"),
    ]
    return all(results)


def channels(block):
    """Horizontal gaps between neighbouring tiles of one row, in um."""
    units = block.getDbUnitsPerMicron()
    rows = collections.defaultdict(list)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            rows[box.yMin()].append((box.xMin(), box.xMax(), inst.getName()))
    gaps = []
    for row in rows.values():
        row.sort()
        gaps += [((right[0] - left[1]) / units, left[2], right[2]) for left, right in zip(row, row[1:])]
    return gaps


def check_top(block, tile_cells):
    cells = logic_cells(block)
    share, flavours = slvt_share(cells)
    tiles = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    gaps = channels(block)
    widest = max(gaps, default=(float("inf"), "", ""))
    results = [
        report("spine cells", True, f"{len(cells)} ({dict(flavours)})"),
        report("spine SLVT share", share <= SLVT_LIMIT_PCT, f"{share:.1f}% of cells, at most {SLVT_LIMIT_PCT}%"),
        report("tiles", len(tiles) == 8, f"{len(tiles)} tile instances"),
        report("channels", bool(gaps) and widest[0] <= CHANNEL_LIMIT_UM,
               f"{len(gaps)} channels, widest {widest[0]:.3f} um ({widest[1]} to {widest[2]}), at most {CHANNEL_LIMIT_UM} um"),
    ]
    if tile_cells is not None:
        results.append(report("placed cells in all", True, f"{len(cells) + len(tiles) * tile_cells} ({len(tiles)} x {tile_cells} + {len(cells)})"))
    return all(results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("database")
    parser.add_argument("--tile-database", help="the tile's database, to count every placed cell of the block")
    arguments = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    if arguments.level == "tile":
        passed = check_tile(block)
    else:
        tile_cells = None
        if arguments.tile_database:
            tile_db = odb.dbDatabase.create()
            odb.read_db(tile_db, arguments.tile_database)
            tile_cells = len(logic_cells(tile_db.getChip().getBlock()))
        passed = check_top(block, tile_cells)
    print("all passed" if passed else "a target was missed")
    sys.exit(0 if passed else 1)


main()

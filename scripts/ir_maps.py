import argparse
import csv
import json
import re
import sys
from pathlib import Path

import odb

LIMIT_PCT = 3.0
PEAK_SCALE = 1.25
RAILS = ("VDD", "VSS")


class MissingInput(Exception):
    pass


def need(path):
    if not path.is_file():
        raise MissingInput(f"{path} does not exist")
    return path


def supply_volts(level):
    """The supply that the level's VDD analysis ran at, from the solver's own report."""
    log = need(level / "ir" / "VDD.log").read_text()
    found = re.search(r"^Supply voltage\s*:\s*(\S+) V", log, re.M)
    if not found:
        raise MissingInput(f"{level}/ir/VDD.log states no supply voltage")
    return float(found[1])


def workload(level):
    """(run, mW) of the power that the level's maps were computed at."""
    report = json.loads(need(level / "report.json").read_text())
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        raise MissingInput(f"{level}/report.json: the power check did not pass, so the maps have no known power")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    run = re.search(r"on the run (\S+?),", total)
    if not run:
        raise MissingInput(f"{level}/report.json: the power check names no run")
    return run[1], report["figures"]["power_mw"]


def voltages(level, rail):
    """(instance, x, y, drop in V) for every instance node of the rail's map."""
    path = need(level / "ir" / f"{rail}.voltage.csv")
    with open(path) as stream:
        rows = [(row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]),
                 float(row["Voltage"])) for row in csv.DictReader(stream)]
    if not rows:
        raise MissingInput(f"{path} holds no nodes")
    return rows


def tile_footprints(database):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(need(database)))
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.getMaster().getName() == "mlu_tile":
            box = inst.getBBox()
            tiles[inst.getName()] = tuple(value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not tiles:
        raise MissingInput(f"{database} places no instance of mlu_tile")
    return dict(sorted(tiles.items(), key=lambda item: int(re.sub(r"\D", "", item[0]) or 0)))


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off output folder")
    parser.add_argument("--tile", type=Path, required=True, help="the tile's sign-off output folder")
    parser.add_argument("--top-database", type=Path, required=True, help="the top's routed database, for the tile placement")
    parser.add_argument("--peak-run", default="test=workload", help="the bench run that sets peak power")
    arguments = parser.parse_args()

    try:
        volts = supply_volts(arguments.top)
        tile_volts = supply_volts(arguments.tile)
        if abs(volts - tile_volts) > 1e-6:
            raise MissingInput(f"the top ran at {volts} V and the tile at {tile_volts} V")
        runs = {name: workload(folder) for name, folder in (("top", arguments.top), ("tile", arguments.tile))}
        tiles = tile_footprints(arguments.top_database)
        maps = {(level, rail): voltages(folder, rail)
                for level, folder in (("top", arguments.top), ("tile", arguments.tile)) for rail in RAILS}
    except MissingInput as error:
        print(f"FAIL  missing input: {error}")
        return 1

    # PEAK SCALE
    # Peak power is that of the sustained workload run, and each map is at its level's workload power, so
    # 1.25 times peak is 1.25 times the maps only when both levels ran on that run.
    failures = []
    for level, (run, milliwatts) in runs.items():
        if run != arguments.peak_run:
            failures.append(f"the {level} map is at the power of {run}, not of the peak run {arguments.peak_run}")
    limit_mv = LIMIT_PCT / 100 * volts * 1e3
    print(f"Supply {volts:.3f} V. The specification's limit is {LIMIT_PCT}% ({limit_mv:.2f} mV) per rail at {PEAK_SCALE} times peak power.")
    print(f"Maps at the power of {runs['top'][0]}: top {runs['top'][1]:.2f} mW with each tile, tile {runs['tile'][1]:.2f} mW.")
    print()

    # DROPS
    def drop(rail, value):
        return value if rail == "VSS" else volts - value

    rows = []
    for rail in RAILS:
        tile_mv = 1e3 * max(drop(rail, value) for _, _, _, value in maps["tile", rail])
        top = maps["top", rail]
        for name, box in tiles.items():
            found = [drop(rail, value) for _, x, y, value in top if inside(x, y, box)]
            if name not in {instance for instance, _, _, _ in top}:
                failures.append(f"the top's {rail} map has no node of {name}")
            if not found:
                failures.append(f"the top's {rail} map has no node inside {name}")
                continue
            rows.append((name, rail, 1e3 * max(found), tile_mv))
        spine = [drop(rail, value) for instance, x, y, value in top
                 if instance not in tiles and not any(inside(x, y, box) for box in tiles.values())]
        if not spine:
            failures.append(f"the top's {rail} map has no node in the spine")
        else:
            rows.append(("spine", rail, 1e3 * max(spine), None))

    # TABLE
    print(f"{'instance':10} {'rail':4} {'top mV':>8} {'tile mV':>8} {'sum mV':>8} {'x1.25 mV':>9} {'%':>6}  result")
    for name, rail, top_mv, tile_mv in sorted(rows, key=lambda row: (row[1], row[0] == "spine", row[0])):
        total = top_mv + (tile_mv or 0.0)
        scaled = PEAK_SCALE * total
        share = 100 * scaled / (volts * 1e3)
        passed = share <= LIMIT_PCT
        own = f"{tile_mv:8.3f}" if tile_mv is not None else f"{'-':>8}"
        print(f"{name:10} {rail:4} {top_mv:8.3f} {own} {total:8.3f} {scaled:9.3f} {share:6.3f}  {'ok' if passed else 'FAIL'}")
        if not passed:
            failures.append(f"{name} {rail}: {share:.3f}% at {PEAK_SCALE} times peak, over the specification's {LIMIT_PCT}%")
    print()

    for failure in failures:
        print(f"FAIL  {failure}")
    print("IR MAPS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


sys.exit(main())

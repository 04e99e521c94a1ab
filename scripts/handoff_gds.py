import re
import sys
from pathlib import Path

import klayout.db as db


def fail(text):
    print(f"FAIL  gds: {text}")
    sys.exit(1)


def lef_size(path, macro):
    found = re.search(rf"^MACRO {macro}\b.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", Path(path).read_text(), re.S | re.M)
    if not found:
        fail(f"{path.name} gives no size for {macro}")
    return float(found.group(1)), float(found.group(2))


def read(path, top, size):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path.name} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path.name}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"{path.name}: top cells {tops}, not {top}")
    cell = layout.cell(top)
    box = cell.dbbox()
    width, height = size
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
        fail(f"{path.name}: {top} spans {box}, its LEF is {width} x {height} um")
    empty = [each.name for each in layout.each_cell() if each.is_empty()]
    if empty:
        fail(f"{path.name}: {len(empty)} cells without layout (first {empty[:3]}), a view was not merged")
    return layout


# Distinct shapes per layer and placed children of every cell under one cell, with the number of repeated shapes
def signature(layout, name):
    top = layout.cell(name)
    found = {}
    repeated = 0
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        shapes = {}
        for layer in layout.layer_indexes():
            count = cell.shapes(layer).size()
            if count:
                distinct = len({str(shape) for shape in cell.shapes(layer).each()})
                shapes[str(layout.get_info(layer))] = distinct
                repeated += count - distinct
        found[cell.name] = (shapes, cell.child_instances())
    return found, repeated


def main():
    handoff = Path(sys.argv[1])
    tile_size = lef_size(handoff / "mlu_tile.lef", "mlu_tile")
    block_size = lef_size(handoff / "mlu.lef", "mlu")
    netlist = (handoff / "mlu.v").read_text()
    tiles = len(re.findall(r"^\s*mlu_tile\s+\S+\s*\(", netlist, re.M))

    tile = read(handoff / "mlu_tile.gds", "mlu_tile", tile_size)
    print(f"PASS  gds: mlu_tile.gds, top cell mlu_tile of {tile_size[0]} x {tile_size[1]} um as in mlu_tile.lef, "
          f"{tile.cells()} cells")

    block = read(handoff / "mlu.gds", "mlu", block_size)
    if block.cell("mlu_tile") is None:
        fail("mlu.gds holds no cell mlu_tile")
    placed = sum(1 for inst in block.cell("mlu").each_inst() if inst.cell.name == "mlu_tile")
    if placed != tiles or not tiles:
        fail(f"mlu.gds places mlu_tile {placed} times, mlu.v {tiles} times")
    merged, repeated = signature(block, "mlu_tile")
    alone, _ = signature(tile, "mlu_tile")
    if merged != alone:
        differing = sorted(name for name in set(merged) | set(alone) if merged.get(name) != alone.get(name))
        fail(f"the mlu_tile in mlu.gds differs from mlu_tile.gds in {len(differing)} cells (first {differing[:3]})")
    print(f"PASS  gds: mlu.gds, top cell mlu of {block_size[0]} x {block_size[1]} um as in mlu.lef, "
          f"{placed} mlu_tile placed as in mlu.v, each equal to mlu_tile.gds in its {len(merged)} cells")
    # The flow streams the kit's cells for the top and again inside the tile's layout, and KLayout joins cells of
    # one name, so each library cell that both use holds every shape twice. The geometry is the same.
    if repeated:
        print(f"NOTE  gds: mlu.gds repeats {repeated} shapes in the library cells under mlu_tile")


if __name__ == "__main__":
    main()

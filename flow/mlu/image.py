import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Floorplan picture from a DEF: tile outlines, blockages, bump pads and the M7 to M9 grid.
def_file, bumps_file, image, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Tile outlines, from the abstract's size. Cell instances are then dropped, so only the top's own shapes are drawn.
size = None
for path in config.lef_files:
    found = re.search(r"MACRO mlu_tile\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S)
    size = size or (found and db.DBox(0, 0, float(found[1]), float(found[2])))
tiles = layout.layer(db.LayerInfo(1000, 0, "TILES"))
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name == "mlu_tile":
        top.shapes(tiles).insert(size.transformed(instance.dcplx_trans))
top.clear_insts()
die = layout.layer(db.LayerInfo(1001, 0, "DIE"))
top.shapes(die).insert(top.bbox())

# Bump pads
pads = {net: layout.layer(db.LayerInfo(1002 + index, 0, f"BUMP_{net}")) for index, net in enumerate(("VDD", "VSS"))}
with open(bumps_file) as stream:
    for row in csv.DictReader(stream):
        x, y, half = float(row["x_um"]), float(row["y_um"]), float(row["pad_um"]) / 2
        box = db.DBox(x - half, y - half, x + half, y + half)
        top.shapes(pads[row["net"]]).insert(db.DPolygon(box).round_corners(0, half, 32))

# The view reads a copy, since shapes added to a layout it already holds are not drawn.
drawn = os.path.splitext(image)[0] + ".oas"
layout.write(drawn)
view = lay.LayoutView()
view.load_layout(drawn, True)

# Layers shown, the topmost first
shown = [("BUMP_VDD", 0xff4040, 1, 3), ("BUMP_VSS", 0x40e0ff, 1, 3), ("TILES", 0xffffff, 1, 3), ("DIE", 0xffffff, 1, 2),
         ("PLACEMENT_BLK", 0xff3030, 5, 1), ("M7.BLK", 0xff3030, 1, 1), ("M4.PIN", 0xffffff, 0, 1), ("M5.PIN", 0xffffff, 0, 1),
         ("M9", 0x8080ff, 2, 1), ("M8", 0xffa020, 2, 1), ("M7", 0x40c040, 1, 1)]
view.clear_layers()
for name, color, pattern, width in shown:
    found = [info for info in (layout.get_info(i) for i in layout.layer_indexes()) if info.name == name]
    if not found:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{found[0].layer}/{found[0].datatype}@1"
    node.fill_color = node.frame_color = color
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)

view.set_config("text-visible", "false")
view.set_config("background-color", "#000000")
view.min_hier_levels = 0
view.max_hier_levels = 2
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image, 2400, 860)

import sys

import odb

# A top with one spine cell and one M5 wire in the keep-out, and tile 5 turned to face north.
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
middle_x = die.xMax() - 12 * units
middle_y = (die.yMin() + die.yMax()) // 2

# Cell
cell = next(inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE")
cell.setLocation(middle_x, middle_y)
cell.setPlacementStatus("PLACED")

# Wire
net = odb.dbNet.create(block, "keep_out_probe")
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire.create(net))
encoder.newPath(db.getTech().findLayer("M5"), "ROUTED")
encoder.addPoint(middle_x, middle_y - 5 * units)
encoder.addPoint(middle_x, middle_y + 5 * units)
encoder.end()

# Tile
tile = block.findInst("u_tile_5")
tile.setPlacementStatus("PLACED")
tile.setOrient("R0")
tile.setPlacementStatus("FIRM")

print(f"moved {cell.getName()} into the keep-out")
odb.write_db(db, sys.argv[2])

import sys

import odb

# A top with tile 7 moved 3 um east, so that its channel to tile 6 is wider than 12 um.
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
tile = block.findInst("u_tile_7")
x, y = tile.getLocation()
tile.setPlacementStatus("PLACED")
tile.setLocation(x + 3 * block.getDbUnitsPerMicron(), y)
odb.write_db(db, sys.argv[2])

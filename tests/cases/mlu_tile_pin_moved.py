import sys

import odb

# A placed tile with one bank pin moved onto the inner edge, which check_floorplan.py must refuse.
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
pin = block.findBTerm("bank_data[0]").getBPins()[0]
box = pin.getBoxes()[0]
layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(block.findBTerm("bank_data[0]"))
odb.dbBox.create(pin, layer, 200, 0, 200 + width, height)
odb.write_db(db, sys.argv[2])

# Deliberate test bug: moves the tile's opa[0] pin to the north edge, so the floorplan check must fail.
# openroad -python -exit tests/faults/move_tile_pin.py IN.odb OUT.odb
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
die = block.getDieArea()
bterm = block.findBTerm("opa[0]")
old = bterm.getBPins()[0]
box = old.getBoxes()[0]
layer = box.getTechLayer()
x0, x1, height = box.xMin(), box.xMax(), box.yMax() - box.yMin()
odb.dbBPin.destroy(old)
pin = odb.dbBPin.create(bterm)
odb.dbBox.create(pin, layer, x0, die.yMax() - height, x1, die.yMax())
pin.setPlacementStatus("FIRM")
design.writeDb(sys.argv[2])

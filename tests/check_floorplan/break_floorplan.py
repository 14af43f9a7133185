# ------------------------------------------------------------------------
# break_floorplan.py
# Placed database with known floorplan faults
# ------------------------------------------------------------------------

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
database = odb.read_db(database, source)
block = database.getChip().getBlock()

# sample buffer turned to face the die edge
for inst in block.getInsts():
    if inst.getMaster().isBlock() and inst.getName().startswith("u_smp_ram0"):
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")

# widest M7 band dropped
bands = [obstruction for obstruction in block.getObstructions()
         if obstruction.getBBox().getTechLayer().getName() == "M7"]
odb.dbObstruction.destroy(max(bands, key=lambda band: band.getBBox().xMax() - band.getBBox().xMin()))

# one sample pin moved to the north edge
pin = block.findBTerm("smp_valid").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
width = box.xMax() - box.xMin()
height = box.yMax() - box.yMin()
odb.dbBox.destroy(box)
die = block.getDieArea()
odb.dbBox.create(pin, layer, 50000, die.yMax() - height, 50000 + width, die.yMax())

# a routed signal wire that climbs from M6 to M7 inside the narrowest
# remaining band, for the band check's routed-wire path
tech = database.getTech()
m6, m7 = tech.findLayer("M6"), tech.findLayer("M7")
band = min((obstruction.getBBox() for obstruction in block.getObstructions()
            if obstruction.getBBox().getTechLayer().getName() == "M7"),
           key=lambda box: box.xMax() - box.xMin())
via = next(via for via in tech.getVias() if via.getBottomLayer() == m6 and via.getTopLayer() == m7)
net = next(net for net in block.getNets()
           if net.getSigType() == "SIGNAL" and net.getWire() is None and net.getName().startswith("u_"))
x = (band.xMin() + band.xMax()) // 2
y = (band.yMin() + band.yMax()) // 2
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire.create(net))
encoder.newPath(m6, "ROUTED")
encoder.addPoint(x - 2000, y)
encoder.addPoint(x, y)
encoder.addTechVia(via)
encoder.addPoint(x, y + 2000)
encoder.end()
print(f"break_floorplan.py: wire of {net.getName()} on M7 at x = {x / 1000:.3f} um")

odb.write_db(database, target)

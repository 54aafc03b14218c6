# ---------------------------------------------------------------
# damage.py                    Clock root net rerouted on M3
# ---------------------------------------------------------------

import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
net = block.findBTerm("clk").getNet()

# A straight M3 wire from the clock pin halfway to the root buffer
pin = net.getBTerms()[0].getBBox()
sink = [iterm for iterm in net.getITerms() if iterm.isInputSignal()][0].getBBox()
x = (pin.xMin() + pin.xMax()) // 2
y0 = min(pin.yMin(), sink.yMin())
y1 = (pin.yMin() + sink.yMin()) // 2 + 2000
wire = net.getWire()
if wire is not None:
    odb.dbWire.destroy(wire)
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire.create(net))
encoder.newPath(db.getTech().findLayer("M3"), "ROUTED")
encoder.addPoint(x, y0)
encoder.addPoint(x, max(y1, y0 + 4000))
encoder.end()
print(f"DAMAGED {net.getName()} rerouted on M3")

odb.write_db(db, os.environ["BAD_ODB"])

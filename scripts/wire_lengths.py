import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["DATABASE"])
block = design.getBlock()
units = block.getDbUnitsPerMicron()

metals = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
cuts = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "CUT"]


def via_cuts(via):
    # cut layer and cut count of a tech or block via
    counts = {}
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            counts[layer.getName()] = counts.get(layer.getName(), 0) + 1
    return counts


def via_layers(via):
    return via.getTopLayer().getName(), via.getBottomLayer().getName()


out = open(os.environ["OUTPUT"], "w")
out.write("\t".join(["net", "type"] + metals + [f"{cut}_cuts" for cut in cuts]) + "\n")
decoder = odb.dbWireDecoder()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    lengths = dict.fromkeys(metals, 0)
    # parallel cuts conduct together, so each via counts as 1/cuts of a single cut
    singles = dict.fromkeys(cuts, 0.0)
    layer = None
    previous = None
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            x, y = point[0], point[1]
            if previous is not None:
                lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            for cut, count in via_cuts(via).items():
                singles[cut] += 1.0 / count
            top, bottom = via_layers(via)
            layer = bottom if layer == top else top
    kind = net.getSigType()
    out.write("\t".join([net.getName(), kind] + [f"{lengths[m] / units:.3f}" for m in metals]
                        + [f"{singles[c]:.3f}" for c in cuts]) + "\n")
out.close()
print(f"nets written to {os.environ['OUTPUT']}")

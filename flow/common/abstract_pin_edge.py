import os
import re
import sys

import odb

# PIN EDGE STRIPS
# An obstruction across the whole die from its bottom edge marks a layer kept out of the pin edge. The abstract
# from write_abstract_lef -bloat_occupied_layers covers each layer from the edge, so the top's router reads the
# strip as taken and its via pads onto the pins break that obstruction. The strip is opened in the abstract on
# each such layer, once the layout is seen to hold no shape of that layer inside it.
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["VIEW_ODB"])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()

strips = {}
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.xMin() <= die.xMin() and box.xMax() >= die.xMax() and box.yMin() <= die.yMin():
        layer = box.getTechLayer().getName()
        strips[layer] = max(strips.get(layer, 0), box.yMax())

if not strips:
    print("pin edge: no strip obstruction, abstract left as written")
    sys.exit(0)


found = []

# SIGNAL WIRES
# dbWireDecoder gives a patch's corners only through output arguments, which Python cannot pass. The wire's own
# opcode stream holds them: the patch opcode carries the first delta and three operands follow it.
def wire_bottoms(wire):
    patches = [min(wire.getData(index + 1), wire.getData(index + 3)) for index in range(wire.length())
               if wire.getOpcode(index) & 0x1F == 14]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = width = point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer, point = decoder.getLayer(), None
            width = layer.getWidth()
        elif opcode == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            values = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            extension = values[2] if len(values) > 2 else width // 2
            following = (values[0], values[1])
            if point is not None:
                yield layer.getName(), min(point[1], following[1]) - max(width // 2, extension)
            point = following
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            for box in via.getBoxes():
                if box.getTechLayer() is not None:
                    yield box.getTechLayer().getName(), point[1] + box.yMin()
            below = via.getBottomLayer()
            layer = via.getTopLayer() if layer is not None and layer.getName() == below.getName() else below
        elif opcode == odb.dbWireDecoder.RECT:
            yield layer.getName(), point[1] + patches.pop(0)


for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    for layer, bottom in wire_bottoms(wire):
        if layer in strips and bottom < strips[layer]:
            found.append(f"{net.getName()} {layer} at y {bottom / units:.2f}")

# SUPPLY WIRES
for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
            else:
                layers = [sbox.getTechLayer().getName()]
            for layer in layers:
                if layer in strips and sbox.yMin() < strips[layer]:
                    found.append(f"{net.getName()} special {layer} at y {sbox.yMin() / units:.2f}")

# MACROS
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        if box.yMin() < max(strips.values()):
            found.append(f"macro {inst.getName()} at y {box.yMin() / units:.2f}")

if found:
    for item in found[:20]:
        print(f"pin edge: shape inside the strip: {item}")
    print(f"pin edge: FAIL, {len(found)} shapes inside the strip; abstract not written")
    sys.exit(1)

# OBSTRUCTIONS OF THE ABSTRACT
path = os.environ["VIEW_OUT"]
with open(path) as lef:
    text = lef.read()
head, separator, obstructions = text.rpartition("\n  OBS")
if not separator:
    print(f"pin edge: FAIL, no OBS section in {path}")
    sys.exit(1)
for layer, depth in sorted(strips.items()):
    pattern = re.compile(r"(\n    LAYER " + layer + r" ;\n     RECT +\S+ +)0( )")
    obstructions, count = pattern.subn(lambda match: f"{match.group(1)}{depth / units:g}{match.group(2)}",
                                       obstructions)
    if count != 1:
        print(f"pin edge: FAIL, {count} {layer} obstructions from the edge in {path}, expected one")
        sys.exit(1)
    print(f"pin edge: {layer} open in the first {depth / units:g} um of the abstract")
with open(path, "w") as lef:
    lef.write(head + separator + obstructions)

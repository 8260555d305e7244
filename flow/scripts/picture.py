import os
import struct
import zlib

import numpy
import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["PICTURE_ODB"])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = float(os.environ.get("PICTURE_PIXELS_PER_UM", "5"))
width = int(die.dx() / unit * scale) + 1
height = int(die.dy() / unit * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def box(rect, colour, fill=True):
    x0 = max(0, int((rect.xMin() - die.xMin()) / unit * scale))
    x1 = max(x0 + 1, int((rect.xMax() - die.xMin()) / unit * scale))
    y0 = height - max(1, int((rect.yMax() - die.yMin()) / unit * scale))
    y1 = min(height, height - int((rect.yMin() - die.yMin()) / unit * scale))
    y0 = max(0, min(y0, y1 - 1))
    if fill:
        image[y0:y1, x0:x1] = colour
    else:
        image[y0:y0 + 2, x0:x1] = colour
        image[y1 - 2:y1, x0:x1] = colour
        image[y0:y1, x0:x0 + 2] = colour
        image[y0:y1, x1 - 2:x1] = colour


# blocks, then the supply straps above the rails over them
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box(inst.getBBox(), (235, 235, 235))


straps = {"M5": (235, 205, 150), "M6": (170, 190, 235), "M7": (215, 170, 215), "M8": (170, 215, 215), "M9": (225, 180, 180)}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for wire in net.getSWires():
        for shape in wire.getWires():
            layer = shape.getTechLayer()
            if layer is not None and layer.getName() in straps and not shape.isVia():
                box(shape, straps[layer.getName()])

# cells by function, macros and blocks outlined
palette = [(60, 110, 200), (220, 120, 40), (40, 160, 90), (190, 60, 60), (140, 90, 190), (120, 120, 40), (40, 150, 170)]
groups = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType() == "CORE_WELLTAP":
        box(inst.getBBox(), (200, 200, 200))
        continue
    if master.getName().startswith(("FILLER", "DECAP")):
        continue
    name = inst.getName()
    group = name.split("/")[0].split(".")[0] if name.startswith("u_") else "glue"
    if group not in groups:
        groups[group] = palette[len(groups) % len(palette)]
    box(inst.getBBox(), groups[group])

# routed signal wires on M4 and above, one pixel wide, over the cells
wire_colours = {"M4": (120, 160, 120), "M5": (200, 150, 60), "M6": (80, 110, 200), "M7": (170, 80, 170)}
ends = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    last = None
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step in ends:
            layer = decoder.getLayer()
            last = None
        elif step in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if step == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        elif step == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
            if last is not None and layer is not None and layer.getName() in wire_colours:
                rect = odb.Rect(min(last[0], point[0]), min(last[1], point[1]), max(last[0], point[0]), max(last[1], point[1]))
                box(rect, wire_colours[layer.getName()])
            last = point

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box(inst.getBBox(), (30, 30, 30), fill=False)

# pins
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            rect = odb.Rect(shape.xMin() - 2 * unit, shape.yMin() - 2 * unit, shape.xMax() + 2 * unit, shape.yMax() + 2 * unit)
            box(rect, (0, 0, 0))
box(die, (0, 0, 0), fill=False)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(os.environ["PICTURE_PNG"], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
print("groups:", ", ".join(f"{name} {colour}" for name, colour in groups.items()))

# Layout picture for the run records, drawn from a flow database
#
#   openroad -no_init -python -exit flow/scripts/layout_image.py IN.odb OUT.png [WIDTH]
#
# Cells are grey, clock gates and scan flops darker, macros blue with their pin edge red,
# keep-outs orange, soft blockages yellow and pins red on the die edge. Once the design is routed,
# the clock nets' wires are drawn green over the cells.

import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))


def paint(box, colour, outline=False):
    x0 = max(0, int((box[0] - die.xMin()) * scale))
    x1 = min(width - 1, int((box[2] - die.xMin()) * scale))
    y0 = max(0, int((die.yMax() - box[3]) * scale))
    y1 = min(height - 1, int((die.yMax() - box[1]) * scale))
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            if outline and x0 < x < x1 and y0 < y < y1:
                continue
            at = 3 * (y * width + x)
            pixels[at:at + 3] = colour


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


for blockage in block.getBlockages():
    paint(corners(blockage.getBBox()), b"\xf0\xc0\x90" if blockage.getInstance() else b"\xf8\xf0\xa0")
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced() or master.isBlock():
        continue
    name = master.getName()
    colour = b"\x60\x60\x70" if name.startswith(("SDFH", "ICG")) else b"\xa8\xa8\xb8"
    paint(corners(inst.getBBox()), colour)
# Clock wires, segment by segment
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    previous = None
    while (kind := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            previous = None
        elif kind in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if previous is not None:
                paint((min(previous[0], point[0]), min(previous[1], point[1]),
                       max(previous[0], point[0]), max(previous[1], point[1])), b"\x10\x90\x30")
            previous = point

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        paint(corners(inst.getBBox()), b"\x30\x50\xa0")
        grow = 0.3 * block.getDbUnitsPerMicron()
        for term in inst.getITerms():
            if term.getSigType() == "SIGNAL":
                x0, y0, x1, y1 = corners(term.getBBox())
                paint((x0 - grow, y0, x1 + grow, y1), b"\xd0\x20\x20")
for port in block.getBTerms():
    if port.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in port.getBPins():
        for box in pin.getBoxes():
            x0, y0, x1, y1 = corners(box)
            grow = 0.4 / scale
            paint((x0 - grow, y0 - grow, x1 + grow, y1 + grow), b"\xd0\x20\x20")
paint(corners(die), b"\x00\x00\x00", outline=True)
core = block.getCoreArea()
paint(corners(core), b"\x80\x80\x80", outline=True)

rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(sys.argv[2], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))

# Layout picture of the revision 2 ECO: new cells magenta, removed cells' places outlined black,
# the rerouted nets' wires orange
#
#   openroad -no_init -python -exit flow/eco1/eco_image.py FINAL.odb ECO_FOLDER OUT.png [WIDTH] [zoom]

import json
import os
import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
folder = sys.argv[2]
with open(os.path.join(folder, "netlist_eco.json")) as handle:
    record = json.load(handle)
with open(os.path.join(folder, "routed_nets.txt")) as handle:
    rerouted = set(handle.read().split())
added = set(record["cells_added"])

area = block.getDieArea()
view = [area.xMin(), area.yMin(), area.xMax(), area.yMax()]
if len(sys.argv) > 5 and sys.argv[5] == "zoom":
    boxes = [block.findInst(name).getBBox() for name in added]
    margin = 5 * block.getDbUnitsPerMicron()
    view = [min(b.xMin() for b in boxes) - margin, min(b.yMin() for b in boxes) - margin,
            max(b.xMax() for b in boxes) + margin, max(b.yMax() for b in boxes) + margin]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 900
scale = width / (view[2] - view[0])
height = int((view[3] - view[1]) * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))


def paint(box, colour, outline=False):
    x0 = max(0, int((box[0] - view[0]) * scale))
    x1 = min(width - 1, int((box[2] - view[0]) * scale))
    y0 = max(0, int((view[3] - box[3]) * scale))
    y1 = min(height - 1, int((view[3] - box[1]) * scale))
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            if outline and x0 < x < x1 and y0 < y < y1:
                continue
            at = 3 * (y * width + x)
            pixels[at:at + 3] = colour


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


# Cells and macros
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced() or master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
        continue
    if master.isBlock():
        paint(corners(inst.getBBox()), b"\x30\x50\xa0")
    elif inst.getName() not in added:
        paint(corners(inst.getBBox()), b"\xc8\xc8\xd4")

# Rerouted wires
for name in rerouted:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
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
                       max(previous[0], point[0]), max(previous[1], point[1])), b"\xf0\x90\x20")
            previous = point

# Removed cells' places and the new cells
for name, box in record.get("removed_boxes", {}).items():
    paint(box, b"\x00\x00\x00", outline=True)
for name in added:
    paint(corners(block.findInst(name).getBBox()), b"\xd0\x10\xc0")
paint(view, b"\x00\x00\x00", outline=True)

rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(sys.argv[3], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))

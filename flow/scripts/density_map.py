# Density map of a placed database, for the floorplan records
#
#   openroad -no_init -python -exit flow/scripts/density_map.py IN.odb OUT.png [BIN_UM] [PX_PER_UM]
#
# The core is cut into square bins (2.7 um, ten rows, by default). Each bin is coloured by its row
# fill: the standard cells' area (clipped to the bin, taps included, fill cells left out) over the
# area of the rows in it. White is empty, then yellow, orange and red at 100%; bins with no rows
# (macros and their keep-outs) or under half a bin of rows are blue-grey. The text report counts the bins by fill and names
# the fullest ones.

import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
bin_um = float(sys.argv[3]) if len(sys.argv) > 3 else 2.7
px_per_um = float(sys.argv[4]) if len(sys.argv) > 4 else 6.0
die = block.getDieArea()
core = block.getCoreArea()
step = round(bin_um * dbu)
columns = (core.dx() + step - 1) // step
lines = (core.dy() + step - 1) // step
rows_area = [[0] * columns for _ in range(lines)]
cells_area = [[0] * columns for _ in range(lines)]


def spread(grid, x0, y0, x1, y1):
    """Adds the box's area to the bins it covers, each its own part."""
    for j in range(max(0, (y0 - core.yMin()) // step), min(lines, (y1 - core.yMin() - 1) // step + 1)):
        for i in range(max(0, (x0 - core.xMin()) // step), min(columns, (x1 - core.xMin() - 1) // step + 1)):
            bx0, by0 = core.xMin() + i * step, core.yMin() + j * step
            dx = min(x1, bx0 + step) - max(x0, bx0)
            dy = min(y1, by0 + step) - max(y0, by0)
            if dx > 0 and dy > 0:
                grid[j][i] += dx * dy


for row in block.getRows():
    box = row.getBBox()
    spread(rows_area, box.xMin(), box.yMin(), box.xMax(), box.yMax())
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced() or master.getType() == "CORE_SPACER" \
            or master.getName().startswith(("FILLER", "DECAP")):
        continue
    box = inst.getBBox()
    spread(cells_area, box.xMin(), box.yMin(), box.xMax(), box.yMax())

fills = [[cells_area[j][i] / rows_area[j][i] if rows_area[j][i] >= 0.5 * step * step else None
          for i in range(columns)] for j in range(lines)]
scale = px_per_um / dbu
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))


def colour(fill):
    if fill is None:
        return bytes((176, 186, 204))
    f = max(0.0, min(fill, 1.0))
    if f < 0.5:   # white to yellow
        return bytes((255, 255, int(255 * (1 - 2 * f))))
    return bytes((255, int(255 * (1 - (f - 0.5) * 2 * 0.85)), 0))  # yellow to red


for j in range(lines):
    for i in range(columns):
        x0 = int((core.xMin() + i * step - die.xMin()) * scale)
        x1 = min(width, int((min(core.xMin() + (i + 1) * step, core.xMax()) - die.xMin()) * scale))
        y1 = height - int((core.yMin() + j * step - die.yMin()) * scale)
        y0 = max(0, height - int((min(core.yMin() + (j + 1) * step, core.yMax()) - die.yMin()) * scale))
        paint = colour(fills[j][i])
        for y in range(y0, min(y1, height)):
            for x in range(x0, x1):
                at = 3 * (y * width + x)
                pixels[at:at + 3] = paint
# The core's outline in black
for x in range(int((core.xMin() - die.xMin()) * scale), int((core.xMax() - die.xMin()) * scale)):
    for y in (height - 1 - int((core.yMin() - die.yMin()) * scale), height - 1 - int((core.yMax() - die.yMin()) * scale)):
        if 0 <= y < height:
            pixels[3 * (y * width + x):3 * (y * width + x) + 3] = b"\x00\x00\x00"


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))
with open(sys.argv[2], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))

filled = [(fills[j][i], i, j) for j in range(lines) for i in range(columns) if fills[j][i] is not None]
print(f"density map {sys.argv[2]}: {len(filled)} bins of {bin_um} um with rows")
for low, high in ((0.0, 0.5), (0.5, 0.7), (0.7, 0.8), (0.8, 0.9), (0.9, 1.0), (1.0, 9.9)):
    count = sum(1 for fill, _, _ in filled if low <= fill < high)
    print(f"  fill {100 * low:3.0f}% to {min(100 * high, 999):3.0f}%: {count:5d} bins ({100 * count / len(filled):.1f}%)")
for fill, i, j in sorted(filled, reverse=True)[:5]:
    print(f"  full bin at ({(core.xMin() + (i + 0.5) * step) / dbu:.1f}, {(core.yMin() + (j + 0.5) * step) / dbu:.1f}) um:"
          f" {100 * fill:.0f}%")

# Two layout pictures side by side, bottoms aligned, for the run records
#
#   python3 flow/scripts/side_by_side.py LEFT.png RIGHT.png OUT.png
#
# Reads only the pictures that layout_image.py and density_map.py write (8-bit RGB, no filter on
# any line), so draw both at the same pixels per micron to compare the outlines at one scale.

import struct
import sys
import zlib

GAP = 24


def read(path):
    data = open(path, "rb").read()
    assert data[:8] == b"\x89PNG\r\n\x1a\n", f"{path} is not a PNG"
    at, idat = 8, b""
    while at < len(data):
        length, kind = struct.unpack(">I4s", data[at:at + 8])
        body = data[at + 8:at + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour = struct.unpack(">IIBB", body[:10])
            assert (depth, colour) == (8, 2), f"{path}: only 8-bit RGB is read"
        elif kind == b"IDAT":
            idat += body
        at += 12 + length
    raw = zlib.decompress(idat)
    lines = []
    for y in range(height):
        line = raw[y * (3 * width + 1):(y + 1) * (3 * width + 1)]
        assert line[0] == 0, f"{path}: line {y} is filtered"
        lines.append(line[1:])
    return width, height, lines


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


left, right = read(sys.argv[1]), read(sys.argv[2])
height = max(left[1], right[1])
width = left[0] + GAP + right[0]
raw = b""
for y in range(height):
    row = b""
    for picture in (left, right):
        w, h, lines = picture
        offset = height - h
        row += lines[y - offset] if y >= offset else b"\xff" * (3 * w)
        if picture is left:
            row += b"\xff" * (3 * GAP)
    raw += b"\x00" + row
with open(sys.argv[3], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"{sys.argv[3]}: {width} x {height} px")

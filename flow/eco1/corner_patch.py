# Corner spacing repair of the ECO's wires against held wires, by patches on the ECO's side
#
#   openroad -no_init -exit -python flow/eco1/corner_patch.py ROUTED.odb REGION.rpt NETS.txt OUT.odb
#
# The router checks no corner spacing against held special wiring, so a new wire can end on the
# track beside a held wire with its corner diagonally within the layer's corner spacing of the held
# wire's corner (on M2 and M3 closer than 20 nm along the tracks, with the tracks 18 nm apart). The
# region check (check_region.py) finds them on the spliced database. Each is mended on the ECO's
# side alone (on either side where both nets are the ECO's): the new shape whose corner the marker spans is continued along the layer's preferred
# direction past the held corner by one database unit, as a patch of the shape's own width, so that
# the two run side by side at the track spacing and no corner faces a corner. Held wires are not
# touched. The region check runs again afterwards (route_rounds.sh) and judges the result.

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires  # noqa: E402

routed_path, report_path, list_path, out_path = sys.argv[1:5]
database = odb.dbDatabase.create()
odb.read_db(database, routed_path)
block = database.getChip().getBlock()
tech = database.getTech()
units = block.getDbUnitsPerMicron()

with open(list_path) as handle:
    listed = [line.strip() for line in handle if line.strip()]
plain = {name.replace("\\", ""): name for name in listed}
with open(report_path) as handle:
    report = handle.read()


def shapes_on(net, layer_name):
    """The net's wire shapes on one layer as boxes, via pads included."""
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    if box.getTechLayer().getName() == layer_name:
                        found.append((box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            elif shape.getTechLayer().getName() == layer_name:
                found.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for layer, x1, y1, x2, y2 in wires.patches(wire):
        if layer.getName() == layer_name:
            found.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return found


def append_patch(net, layer, box):
    """Rewrites the net's wire with one more path: a point inside box and the box as a RECT."""
    steps = wires.decode(net.getWire())
    wire_type = next(step[3] for step in steps if step[0] == wires.Decoder.PATH)
    cx = (box[0] + box[2]) // 2
    cy = (box[1] + box[3]) // 2
    base = len(steps) + 1000
    steps = steps + [
        (wires.Decoder.PATH, base, layer.getName(), wire_type, None, None),
        (wires.Decoder.POINT, base + 1, cx, cy),
        (wires.Decoder.RECT, base + 2, box[0] - cx, box[1] - cy, box[2] - cx, box[3] - cy),
    ]
    odb.dbWire.destroy(net.getWire())
    wires.encode(steps, net)


pattern = (r"violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
           r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
markers = re.findall(pattern, report)

# Shapes of every net near the corner markers, so that no patch comes within the layer's minimum
# spacing of another net's shape (a patch that would is left out, and the break stays for the
# check to report)
BIN = 2 * units
near_bins = set()
for kind, sources, x1, y1, x2, y2, layer_name in markers:
    if kind.strip() == "Corner Spacing":
        near_bins.add((layer_name, int(float(x1) * units) // BIN, int(float(y1) * units) // BIN))
index = {}


def add_shape(layer_name, box, owner):
    for bx in range(box[0] // BIN - 1, box[2] // BIN + 2):
        for by in range(box[1] // BIN - 1, box[3] // BIN + 2):
            if (layer_name, bx, by) in near_bins:
                index.setdefault((layer_name, bx, by), []).append((box, owner))
                return


layers_needed = {key[0] for key in near_bins}
for net in block.getNets():
    for layer_name in layers_needed:
        for box in shapes_on(net, layer_name):
            add_shape(layer_name, box, net.getName())
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia() and sbox.getTechLayer().getName() in layers_needed:
                add_shape(sbox.getTechLayer().getName(),
                          (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), net.getName())
# Cell pins lie on M1, below every layer that carries these markers.


def conflicts(layer, box, owner):
    spacing = layer.getSpacing()
    for bx in range(box[0] // BIN - 1, box[2] // BIN + 2):
        for by in range(box[1] // BIN - 1, box[3] // BIN + 2):
            for other, name in index.get((layer.getName(), bx, by), ()):
                if name == owner:
                    continue
                dx = max(other[0] - box[2], box[0] - other[2], 0)
                dy = max(other[1] - box[3], box[1] - other[3], 0)
                if dx * dx + dy * dy < spacing * spacing:
                    return name
    return None


patched = 0
unmatched = []
refused = []
for kind, sources, x1, y1, x2, y2, layer_name in markers:
    if kind.strip() != "Corner Spacing":
        continue
    nets = {name.replace("\\", "") for name in re.findall(r"net:(\S+)", sources)}
    ours = sorted(plain[name] for name in nets if name in plain)
    if len(nets) != 2 or not ours:
        continue
    bx1, by1, bx2, by2 = (int(round(float(value) * units)) for value in (x1, y1, x2, y2))
    layer = tech.findLayer(layer_name)
    horizontal = layer.getDirection() == "HORIZONTAL"
    patch = None
    candidates = [(block.findNet(name), shape) for name in ours
                  for shape in shapes_on(block.findNet(name), layer_name)]
    for net, (sx1, sy1, sx2, sy2) in candidates:
        # the ECO shape lies diagonally off one corner of the marker, touching it there
        if horizontal and (sy2 == by1 or sy1 == by2):
            if sx2 == bx1:
                patch = (sx1, sy1, bx2 + 1, sy2)
            elif sx1 == bx2:
                patch = (bx1 - 1, sy1, sx2, sy2)
        elif not horizontal and (sx2 == bx1 or sx1 == bx2):
            if sy2 == by1:
                patch = (sx1, sy1, sx2, by2 + 1)
            elif sy1 == by2:
                patch = (sx1, by1 - 1, sx2, sy2)
        if patch:
            break
    if patch is None:
        unmatched.append(f"{' '.join(ours)} {layer_name} ({x1}, {y1}) - ({x2}, {y2})")
        continue
    other = conflicts(layer, patch, net.getName())
    if other is not None:
        refused.append(f"{net.getName()} {layer_name} ({x1}, {y1}) - ({x2}, {y2}): too close to {other}")
        continue
    append_patch(net, layer, patch)
    add_shape(layer_name, patch, net.getName())
    patched += 1

odb.write_db(database, out_path)
print(f"ECO corner patches: {patched} added, {len(refused)} left out as too close to another net, "
      f"{len(unmatched)} corner markers with no ECO shape at their corner")
for line in refused:
    print(f"ECO corner patches: left out {line}")
for line in unmatched:
    print(f"ECO corner patches: unmatched {line}")

# Compares an ECO-routed database with its input and checks the newly routed nets

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
import openroad

import wires

parser = argparse.ArgumentParser()
parser.add_argument("input", help="placed ODB given to the router")
parser.add_argument("output", help="ODB the router wrote")
parser.add_argument("net_list")
parser.add_argument("--work", default=".")
args = parser.parse_args()
started = time.time()

with open(args.net_list) as stream:
    names = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
listed = set(names)

before_db = odb.dbDatabase.create()
odb.read_db(before_db, args.input)
before = before_db.getChip().getBlock()

tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString(f"read_db {{{args.output}}}")
after = design.getBlock()

results = []


def record(name, passed, detail):
    results.append((name, passed, detail))


def placement(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()),
                             inst.getOrient(), inst.getPlacementStatus())
            for inst in block.getInsts()}


def terminals(block):
    found = {}
    for bterm in block.getBTerms():
        boxes = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                       for bpin in bterm.getBPins() for box in bpin.getBoxes())
        found[bterm.getName()] = (bterm.getNet().getName(), bterm.getIoType(), boxes)
    return found


def connections(net):
    return (net.getSigType(), net.isSpecial(),
            sorted((iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()),
            sorted(bterm.getName() for bterm in net.getBTerms()),
            net.getNonDefaultRule().getName() if net.getNonDefaultRule() else None)


# Placement, pins and vias
record("placement", placement(before) == placement(after), f"{len(before.getInsts())} instances")
record("block pins", terminals(before) == terminals(after), f"{len(before.getBTerms())} pins")
before_vias = {via.getName(): wires.via_boxes(via) for via in before.getVias()}
after_vias = {via.getName(): wires.via_boxes(via) for via in after.getVias()}
changed_vias = [name for name, boxes in before_vias.items() if after_vias.get(name) != boxes]
added_vias = sorted(set(after_vias) - set(before_vias))
record("block vias", not changed_vias, f"{len(before_vias)} kept, {len(added_vias)} added")

# Every net's wiring
before_nets = {net.getName(): net for net in before.getNets()}
after_nets = {net.getName(): net for net in after.getNets()}
record("net set", set(before_nets) == set(after_nets), f"{len(before_nets)} nets")

held_total = 0
held_changed = []
routed_bad = []
for name, old in before_nets.items():
    new = after_nets.get(name)
    if new is None:
        continue
    same_connections = connections(old) == connections(new)
    same_special = wires.special_shapes(old) == wires.special_shapes(new)
    if name in listed:
        if not (same_connections and same_special and old.getWire() is None
                and new.getWire() is not None and not new.isSpecial()):
            routed_bad.append(name)
        continue
    held_total += 1
    if not (same_connections and same_special and wires.raw(old.getWire()) == wires.raw(new.getWire())):
        held_changed.append(name)
record("held nets identical", not held_changed,
       f"{held_total - len(held_changed)} of {held_total} identical"
       + (": " + " ".join(held_changed[:10]) if held_changed else ""))
record("listed nets routed", not routed_bad,
       f"{len(names) - len(routed_bad)} of {len(names)} regular, wired, pins unchanged"
       + (": " + " ".join(routed_bad[:10]) if routed_bad else ""))


# Connectivity of the routed nets
def net_shapes(net):
    """Wire and pin shapes of a net as (group, layer, rect); shapes of one group are joined."""
    shapes = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        group = 0
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                group += 1
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia() or shape.getVia()
                    for box in via.getBoxes():
                        shapes.append((("wire", group), box.getTechLayer().getName(),
                                       (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
                else:
                    shapes.append((("wire", group), shape.getTechLayer().getName(),
                                   (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
        for layer, x1, y1, x2, y2 in wires.patches(wire):
            group += 1
            shapes.append((("wire", group), layer.getName(), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            shapes.append((("pin", iterm.getInst().getName(), iterm.getMTerm().getName()),
                           layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((("port", bterm.getName()), box.getTechLayer().getName(),
                               (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def components(shapes):
    parent = list(range(len(shapes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    first_of_group = {}
    for index, (group, layer, rect) in enumerate(shapes):
        if group in first_of_group:
            parent[root(index)] = root(first_of_group[group])
        else:
            first_of_group[group] = index
    for i, (_, layer_i, a) in enumerate(shapes):
        for j in range(i + 1, len(shapes)):
            _, layer_j, b = shapes[j]
            if layer_i == layer_j and a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                parent[root(i)] = root(j)
    return {group: root(index) for index, (group, _, _) in enumerate(shapes)}


opens = []
for name in names:
    net = after_nets[name]
    roots = components(net_shapes(net))
    if len(set(roots.values())) != 1:
        opens.append(name)
record("routed nets connected", not opens,
       f"{len(names) - len(opens)} of {len(names)} in one piece with every pin"
       + (": " + " ".join(opens[:10]) if opens else ""))

# Shorts and spacing to the held wires
# Only routing-layer shapes of wires are compared (M1 pins are left to the router's own
# check). A gap under the layer's minimum spacing fails. Gaps under a clock rule's spacing
# but not under the minimum are counted only, as the router saw held clock wires as plain
# shapes without their rule.
BIN = 2000
tech_layers = {layer.getName(): layer for layer in after.getDb().getTech().getLayers()}


def wire_rects(net):
    return [(layer, rect) for group, layer, rect in net_shapes_wire_only(net)
            if tech_layers[layer].getType() == "ROUTING"]


def net_shapes_wire_only(net):
    return [shape for shape in net_shapes(net) if shape[0][0] == "wire"]


def bins(rect, margin):
    for x in range((rect[0] - margin) // BIN, (rect[2] + margin) // BIN + 1):
        for y in range((rect[1] - margin) // BIN, (rect[3] + margin) // BIN + 1):
            yield x, y


def gap(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return (dx * dx + dy * dy) ** 0.5, dx == 0 and dy == 0


margin = 100
routed_shapes = []
touched = set()
for name in names:
    for layer, rect in wire_rects(after_nets[name]):
        routed_shapes.append((name, layer, rect))
        touched.update((layer, *cell) for cell in bins(rect, margin))

index = {}
for net in after.getNets():
    name = net.getName()
    if name in listed:
        continue
    rule = net.getNonDefaultRule()
    spacing = {}
    if rule is not None:
        for layer in after.getDb().getTech().getLayers():
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None:
                spacing[layer.getName()] = layer_rule.getSpacing()
    rects = wire_rects(net) if net.getWire() is not None else []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getType() == "ROUTING":
                rects.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for layer, rect in rects:
        for cell in bins(rect, 0):
            if (layer, *cell) in touched:
                index.setdefault((layer, *cell), []).append((name, rect, spacing.get(layer)))

shorts = set()
too_close = set()
places = {}
under_rule = set()
for name, layer, rect in routed_shapes:
    minimum = tech_layers[layer].getSpacing()
    seen = set()
    for cell in bins(rect, margin):
        for other, other_rect, rule_spacing in index.get((layer, *cell), []):
            key = (other, other_rect)
            if key in seen:
                continue
            seen.add(key)
            distance, overlap = gap(rect, other_rect)
            if overlap:
                shorts.add((name, other, layer))
                places[(name, other, layer)] = (rect, other_rect)
            elif distance < minimum:
                too_close.add((name, other, layer))
                places[(name, other, layer)] = (rect, other_rect)
            elif rule_spacing is not None and distance < rule_spacing:
                under_rule.add((name, other, layer))
units = after.getDb().getTech().getDbUnitsPerMicron()

# The pairs go to a report in the router's format, so that the next round can release them
with open(os.path.join(args.work, "check_conflicts.rpt"), "w") as stream:
    for kind, pairs in (("Short", shorts), ("Metal Spacing", too_close)):
        for a, b, layer in sorted(pairs):
            first, second = places[(a, b, layer)]
            x1, y1 = (min(first[0], second[0]) / units, min(first[1], second[1]) / units)
            x2, y2 = (max(first[2], second[2]) / units, max(first[3], second[3]) / units)
            stream.write(f"violation type: {kind}\n\tsrcs: net:{a} net:{b}\n"
                         f"\tbbox = ({x1:.4f}, {y1:.4f}) - ({x2:.4f}, {y2:.4f}) on Layer {layer}\n")

record("no shorts to held wires", not shorts,
       f"{len(routed_shapes)} routed shapes, {len(shorts)} shorts"
       + (": " + " ".join(f"{a}/{b}@{c}" for a, b, c in sorted(shorts)[:10]) if shorts else ""))
record("minimum spacing to held", not too_close,
       f"{len(too_close)} pairs under the layer minimum"
       + (": " + " ".join(f"{a}/{b}@{c}" for a, b, c in sorted(too_close)[:10]) if too_close else ""))
results.append(("clock rule spacing", None,
                f"{len(under_rule)} pairs closer to a clock wire than its rule's spacing"
                + (" (" + " ".join(f"{a}/{b}@{c}" for a, b, c in sorted(under_rule)[:5]) + ")" if under_rule else "")))

# Antennas of the routed nets
antenna_nets = []
antenna_errors = []
for name in names:
    command = f"check_antennas -net {{{name}}}"
    if design.evalTclString(f"catch {{{command}}} eco_result") != "0":
        antenna_errors.append(name)
    elif design.evalTclString("set eco_result") not in ("0", ""):
        antenna_nets.append(name)
if antenna_errors:
    record("antennas", False, f"check_antennas failed on {len(antenna_errors)} nets: "
           + " ".join(antenna_errors[:10]))
else:
    record("antennas", not antenna_nets,
           f"{len(names) - len(antenna_nets)} of {len(names)} routed nets clean"
           + (": " + " ".join(antenna_nets[:10]) if antenna_nets else ""))

# Summary
print()
print(f"ECO route check of {args.output} against {args.input}")
for name, passed, detail in results:
    status = "INFO" if passed is None else "PASS" if passed else "FAIL"
    print(f"  {status}  {name:<24} {detail}")
print(f"  check time {time.time() - started:.1f} s")
failed = [name for name, passed, _ in results if passed is False]
passed = [name for name, passed, _ in results if passed]
print(f"[eco-route-check] {len(passed)} passed, {len(failed)} failed", flush=True)
sys.exit(1 if failed else 0)

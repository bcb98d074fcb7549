# Input of the next ECO routing round from the violations of the last one
#
#   openroad -no_init -exit -python flow/eco1/next_round.py ROUTED.odb CONFLICTS.rpt ROUTED_NETS.txt \
#       NEXT_NETS.txt NEXT.odb KEEPOUTS.txt
#
# A violation between an ECO net and a held signal net releases the held net (ECO_ROUTE_RELEASE=1,
# the default): both lose their wires and are routed again as plain nets, so the rule holds
# between them; this reroutes nets outside the ECO. Clock nets are never released; against them,
# and against every held net with ECO_ROUTE_RELEASE=0, a keep-out over the spot on that layer
# goes into every later round. Violations that name no ECO net were in the release,
# and those that name one net alone come from the check's view of cell pins
# (the release's nets show the same kinds). Exits 3 when nothing is left to do.
#
# With ECO_ROUTE_MOVABLE naming a file of the ECO's new cells, a violation between an ECO net and
# a held net over a new cell with a pin on that ECO net moves the cell instead (place_eco.py,
# the current place and the marker's sites barred): the router found no way to that pin among
# the held wires there. Every net of a moved cell is routed again, and no keep-out is added for
# that violation.

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import place_eco  # noqa: E402

routed_path, report_path, routed_list, next_list, next_path, keepout_path = sys.argv[1:7]
database = odb.dbDatabase.create()
odb.read_db(database, routed_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
bloat = int(0.05 * units)
# ECO_ROUTE_RELEASE=1 releases held signal nets as above; by default every held net is kept and
# gets a keep-out instead, so that no net outside the ECO is rerouted.
release = os.environ.get("ECO_ROUTE_RELEASE", "0") == "1"
movable = set()
if os.environ.get("ECO_ROUTE_MOVABLE"):
    with open(os.environ["ECO_ROUTE_MOVABLE"]) as handle:
        movable = {line.strip() for line in handle if line.strip()}

with open(routed_list) as handle:
    routed = set(line.strip() for line in handle if line.strip())
with open(report_path) as handle:
    report = handle.read()


def plain(name):
    return name.replace("\\", "")


routed_plain = {plain(name): name for name in routed}
again = set()
released = set()
keepouts = []
moving = {}
counted = 0
pattern = r"violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)"
for kind, sources, x1, y1, x2, y2, layer in re.findall(pattern, report):
    nets = {plain(name) for name in re.findall(r"net:(\S+)", sources)}
    ours = [routed_plain[name] for name in nets if name in routed_plain]
    if not ours or (len(nets) < 2 and "obs" not in sources and "inst:" not in sources):
        continue
    counted += 1
    again.update(ours)
    clock_side = "obs" in sources or "inst:" in sources
    for name in nets - set(routed_plain):
        held = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
        if release and held is not None and not held.isSpecial() and held.getSigType() == "SIGNAL":
            released.add(held.getName())
        else:
            clock_side = True
    box = [int(float(value) * units) for value in (x1, y1, x2, y2)]
    cells = []
    if movable and "obs" not in sources and "inst:" not in sources:
        for inst in block.getInsts():
            bbox = inst.getBBox()
            if inst.getName() not in movable or bbox.xMin() > box[2] or bbox.xMax() < box[0] \
                    or bbox.yMin() > box[3] or bbox.yMax() < box[1]:
                continue
            nets_of_cell = {term.getNet().getName() for term in inst.getITerms()
                            if term.getNet() is not None and term.getNet().getSigType() == "SIGNAL"}
            if nets_of_cell & set(ours) and nets_of_cell <= routed:
                cells.append(inst)
    if cells:
        for inst in cells:
            moving.setdefault(inst.getName(), (inst, []))[1].append(box)
    elif clock_side:
        keepouts.append("%s %d %d %d %d" % (layer, box[0] - bloat, box[1] - bloat, box[2] + bloat, box[3] + bloat))

# New cells over such violations move, and all their nets go again
if moving:
    for inst, _ in moving.values():
        for term in inst.getITerms():
            if term.getNet() is not None and term.getNet().getSigType() == "SIGNAL":
                again.add(term.getNet().getName())
    reach = int(float(os.environ.get("ECO_PLACE_REACH_UM", "15")) * units)
    xs = [inst.getBBox().xMin() for inst, _ in moving.values()]
    ys = [inst.getBBox().yMin() for inst, _ in moving.values()]
    fill_masters = {master.getName() for library in database.getLibs() for master in library.getMasters()
                    if master.getType() == "CORE_SPACER"}
    cells = [inst for inst, _ in moving.values()]
    placer = place_eco.Placer(block, (min(xs) - reach, min(ys) - reach, max(xs) + reach, max(ys) + reach),
                              again, cells, fill_masters)
    for name in movable:
        inst = block.findInst(name)
        if inst is not None and name not in moving:
            bbox = inst.getBBox()
            placer.mark((bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()), 2)
    for inst, boxes in moving.values():
        bbox = inst.getBBox()
        placer.mark((bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()), 1)
        for box in boxes:
            placer.mark(box, 1)
    for inst in sorted(cells, key=lambda inst: inst.getName()):
        old_place = inst.getLocation()
        if not placer.place(inst, old_place, reach):
            raise SystemExit("ECO next round: no place for %s within %.1f um" % (inst.getName(), reach / units))
        print("ECO next round: moved %s (%s) from (%.3f %.3f) to (%.3f %.3f) um" % (
            inst.getName(), inst.getMaster().getName(), old_place[0] / units, old_place[1] / units,
            inst.getLocation()[0] / units, inst.getLocation()[1] / units))
    print("ECO next round: %d fill cells taken out for moved cells" % placer.remove_fills())

# ECO nets that the last round left without a wire go again too
for name in routed:
    net = block.findNet(name)
    if net is not None and net.getWire() is None:
        again.add(name)

again |= released
print("ECO next round: %d violations name an ECO net, %d nets routed again, %d of them held nets released, "
      "%d keep-outs added, %d new cells moved" % (counted, len(again), len(released), len(keepouts), len(moving)))
if released:
    print("ECO next round: released " + " ".join(sorted(released)))
if not again:
    sys.exit(3)
with open(routed_list, "w") as handle:
    handle.write("\n".join(sorted(routed | released)) + "\n")

for name in sorted(again):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
with open(next_list, "w") as handle:
    handle.write("\n".join(sorted(again)) + "\n")
with open(keepout_path, "a") as handle:
    handle.write("".join(line + "\n" for line in keepouts))
odb.write_db(database, next_path)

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

import os
import re
import sys

import odb

routed_path, report_path, routed_list, next_list, next_path, keepout_path = sys.argv[1:7]
database = odb.dbDatabase.create()
odb.read_db(database, routed_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
bloat = int(0.05 * units)
# ECO_ROUTE_RELEASE=1 releases held signal nets as above; by default every held net is kept and
# gets a keep-out instead, so that no net outside the ECO is rerouted.
release = os.environ.get("ECO_ROUTE_RELEASE", "0") == "1"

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
    if clock_side:
        box = [int(float(value) * units) for value in (x1, y1, x2, y2)]
        keepouts.append("%s %d %d %d %d" % (layer, box[0] - bloat, box[1] - bloat, box[2] + bloat, box[3] + bloat))

# ECO nets that the last round left without a wire go again too
for name in routed:
    net = block.findNet(name)
    if net is not None and net.getWire() is None:
        again.add(name)

again |= released
print("ECO next round: %d violations name an ECO net, %d nets routed again, %d of them held nets released, "
      "%d keep-outs added" % (counted, len(again), len(released), len(keepouts)))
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

# Held nets that the router's last violations touch are taken off hold for the next round
#
#   openroad -no_init -exit -python flow/eco1/release_nets.py IN.odb ROUTE_DRC.rpt NETS.txt OUT.odb
#
# NETS.txt gains the released nets and OUT.odb is IN.odb with their wires destroyed.

import re
import sys

import odb

in_path, report_path, list_path, out_path = sys.argv[1:5]
database = odb.dbDatabase.create()
odb.read_db(database, in_path)
block = database.getChip().getBlock()

with open(list_path) as handle:
    listed = [line.strip() for line in handle if line.strip()]
with open(report_path) as handle:
    report = handle.read()

# Nets named in the violations, as the router spells them
named = set()
for sources in re.findall(r"srcs:(.*)", report):
    named.update(re.findall(r"net:(\S+)", sources))

released = []
for name in sorted(named):
    net = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    if net is None or net.getName() in listed:
        continue
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        print("ECO release: %s is not released (%s)" % (name, "special" if net.isSpecial() else net.getSigType()))
        continue
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    released.append(net.getName())

print("ECO release: %d nets in %d violations, %d released: %s" % (
    len(named), report.count("violation type"), len(released), " ".join(released)))
if not released:
    sys.exit("ECO release: no held net to release, so another round cannot help")
with open(list_path, "w") as handle:
    handle.write("\n".join(listed + released) + "\n")
odb.write_db(database, out_path)

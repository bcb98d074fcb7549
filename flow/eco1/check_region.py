# The detailed router's own rule check over the routed ECO nets, held wires included
#
#   openroad -no_init -exit -python flow/eco1/check_region.py ROUTED.odb NETS.txt REPORT.rpt
#
# The router sees held wires as special wiring during the ECO route, and it does not hold them to
# every rule there (corner spacing among them), so the routed result is checked again as plain
# wiring.

import sys

import odb
from openroad import Design, Tech

routed_path, list_path, report_path = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(routed_path)
block = design.getBlock()
design.evalTclString("set_thread_count 4")

with open(list_path) as handle:
    names = [line.strip() for line in handle if line.strip()]

boxes = []
for name in names:
    net = block.findNet(name)
    wire = net.getWire() if net is not None else None
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            boxes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
margin = block.getDbUnitsPerMicron()
box = (min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
       max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)

design.evalTclString("drt::check_drc -box {%d %d %d %d} -output_file %s -marker_name eco"
                     % (box + (report_path,)))
with open(report_path) as handle:
    report = handle.read()
print("ECO region check: %d violations in (%.1f %.1f) to (%.1f %.1f) um"
      % ((report.count("violation type"),) + tuple(v / margin for v in box)))

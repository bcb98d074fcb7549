# Revision 2 netlist change on the release database: the changed registers' cones are copied in
# from the patched synthesis, the old cones are swept, and only the new cells are placed.
#
# Run by eco/eco.mk in the flow's environment (make run) of the ECO variant, with ECO_START (the
# release's 6_final.odb), ECO_OLD_NETLIST and ECO_NEW_NETLIST (synthesis of the released and the
# patched RTL). Writes RESULTS_DIR/5_eco_placed.odb and the list of nets to route.

import json
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import place_eco  # noqa: E402

MODULE = "oqu_regs$mirissa_oqu.u_regs"
PREFIX = "u_regs/"
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
out_dir = os.environ["RESULTS_DIR"]
os.makedirs(out_dir, exist_ok=True)


def is_output_pin(kind, pin):
    if kind == "ASSIGN":
        return pin == "Y"
    return pin in OUTPUT_PINS


def log(message):
    print("ECO netlist: " + message, flush=True)


# Changed compare points
# Register names match between the two syntheses and gate names don't, so each register's
# next-state function and each output is compared by SAT with the registers cut.
old = netlist.read_netlist(os.environ["ECO_OLD_NETLIST"], {MODULE})[MODULE]
new = netlist.read_netlist(os.environ["ECO_NEW_NETLIST"], {MODULE})[MODULE]
outputs = netlist.write_combinational(old, "gold", os.path.join(out_dir, "gold.v"), is_output_pin)
netlist.write_combinational(new, "gate", os.path.join(out_dir, "gate.v"), is_output_pin)
libraries = [lib for lib in os.environ["LIB_FILES"].split()
             if re.search(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE)_", os.path.basename(lib))]
script = "".join("read_liberty -ignore_miss_func %s\n" % lib for lib in libraries)
script += ("read_verilog gold.v gate.v\nhierarchy\nflatten\nopt_clean\n"
           "equiv_make gold gate equiv\nhierarchy -top equiv\nequiv_simple\nequiv_status\n")
with open(os.path.join(out_dir, "compare.ys"), "w") as handle:
    handle.write(script)
subprocess.run(["yosys", "-q", "-l", "compare.log", "compare.ys"], cwd=out_dir, check=True,
               stdout=subprocess.DEVNULL)
with open(os.path.join(out_dir, "compare.log")) as handle:
    status = handle.read()
match = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven",
                  status)
if not match or int(match.group(1)) != len(outputs):
    raise SystemExit("ECO netlist: compare points not all matched (%s of %d)"
                     % (match.group(1) if match else "none", len(outputs)))
changed = sorted(set(re.findall(r"Unproven \$equiv \S+: \\(\S+)_gold ", status)))
if len(changed) != int(match.group(3)):
    raise SystemExit("ECO netlist: unproven points not all read")
changed_registers = [point[2:] for point in changed if point.startswith("d_")]
changed_outputs = [point for point in changed if not point.startswith("d_")]
log("%d compare points, %d proven equal, %d changed: %s"
    % (len(outputs), int(match.group(2)), len(changed), " ".join(changed)))
if changed_outputs:
    raise SystemExit("ECO netlist: changed module outputs are not handled: %s" % changed_outputs)

# Release database
tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_START"])
block = design.getBlock()
db = tech.getDB()


def db_name(inst):
    return inst.getName().replace("\\", "")


registers = {}
by_name = {}
for inst in block.getInsts():
    name = db_name(inst)
    by_name[name] = inst
    if name.startswith(PREFIX) and inst.getMaster().isSequential():
        registers[netlist.register_base(name[len(PREFIX):])] = inst

# Nets of the cone leaves: register outputs and the module's inputs
old.index(is_output_pin)
new.index(is_output_pin)
# The flow removed synthesis buffers, so a missing buffer is looked through to its readers.
input_nets = {}
for port in old.inputs:
    pending = [port]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell, pin in old.readers.get(current, []):
            kind, pins = old.cells[cell]
            inst = registers.get(netlist.register_base(cell)) if netlist.is_register(kind) else by_name.get(PREFIX + cell)
            if inst is None and kind.startswith("BUF"):
                pending.append(pins["Y"])
                continue
            if inst is None or inst.findITerm(pin) is None or inst.findITerm(pin).getNet() is None:
                continue
            input_nets.setdefault(port, set()).add(inst.findITerm(pin).getNet().getName())


def leaf_net(net):
    if net in new.driver:
        cell, pin = new.driver[net]
        kind = new.cells[cell][0]
        if netlist.is_register(kind):
            inst = registers[netlist.register_base(cell)]
            return inst.findITerm(pin).getNet()
        return None
    if net in new.inputs:
        names = sorted(input_nets.get(net, []))
        if not names:
            raise SystemExit("ECO netlist: input %s has no reader in the database" % net)
        if len(names) > 1:
            log("input %s reaches the register block on %s, the first is used" % (net, " ".join(names)))
        found = block.findNet(names[0])
        if found is None:
            raise SystemExit("ECO netlist: net %s is gone" % names[0])
        return found
    raise SystemExit("ECO netlist: net %s has no driver" % net)


# Old cones
roots = {}
start_nets = []
for base in changed_registers:
    inst = registers[base]
    data = inst.findITerm("D")
    start_nets.append(data.getNet())
    data.disconnect()
    cell = [c for c, (kind, _) in new.cells.items()
            if netlist.is_register(kind) and netlist.register_base(c) == base][0]
    roots[base] = new.cells[cell][1]["D"]

touched = set()

# New cones
cells = netlist.cone_cells(new, roots.values(), is_output_pin)
new_nets = {}


def net_for(name):
    if name in new_nets:
        return new_nets[name]
    leaf = leaf_net(name)
    if leaf is not None:
        new_nets[name] = leaf
        touched.add(leaf.getName())
        return leaf
    net = odb.dbNet.create(block, "%seco1_%s" % (PREFIX, name))
    new_nets[name] = net
    touched.add(net.getName())
    return net


added = []
for cell in cells:
    kind, pins = new.cells[cell]
    master = db.findMaster(kind)
    if master is None:
        raise SystemExit("ECO netlist: no master %s" % kind)
    inst = odb.dbInst.create(block, master, "%seco1_%s" % (PREFIX, cell))
    for pin, net in pins.items():
        inst.findITerm(pin).connect(net_for(net))
    added.append(inst)
for base, net in roots.items():
    registers[base].findITerm("D").connect(net_for(net))
log("%d cells added" % len(added))

# Sweep of the old cones, once the new ones hold their leaves
removed = []
cell_nets = {term.getNet().getName() for inst in added for term in inst.getITerms()
             if term.getNet() is not None and term.getNet().getSigType() == "SIGNAL"}
stack = list(start_nets)
while stack:
    net = stack.pop()
    if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    loads = [t for t in net.getITerms() if t.isInputSignal()] + list(net.getBTerms())
    if loads:
        touched.add(net.getName())
        continue
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    for driver in drivers:
        inst = driver.getInst()
        master = inst.getMaster()
        if master.isSequential() or master.getType() != "CORE" or inst.isDoNotTouch():
            touched.add(net.getName())
            continue
        outputs_loaded = any(t.getNet() is not None and t.getNet() != net and
                             any(x.isInputSignal() for x in t.getNet().getITerms())
                             for t in inst.getITerms() if t.isOutputSignal())
        if outputs_loaded:
            touched.add(net.getName())
            continue
        inputs = [t.getNet() for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
        for term in inst.getITerms():
            if term.getNet() is not None and term.getNet().getSigType() == "SIGNAL":
                cell_nets.add(term.getNet().getName())
        box = inst.getBBox()
        removed.append((db_name(inst), master.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        for term in inst.getITerms():
            if term.getNet() is not None and term.getNet().getSigType() == "SIGNAL":
                touched.add(term.getNet().getName())
        odb.dbInst.destroy(inst)
        stack.extend(inputs)
    if not net.getITerms() and not net.getBTerms():
        touched.discard(net.getName())
        odb.dbNet.destroy(net)
log("%d cells removed" % len(removed))

# Starting places: each new cell between the cells it connects, found by averaging
positions = {}
registers_center = [registers[b].getLocation() for b in changed_registers]
center = (sum(p[0] for p in registers_center) // len(registers_center),
          sum(p[1] for p in registers_center) // len(registers_center))
added_set = set(added)
for inst in added:
    positions[inst.getName()] = center
for _ in range(30):
    for inst in added:
        points = []
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour == inst:
                    continue
                if neighbour in added_set:
                    points.append(positions[neighbour.getName()])
                else:
                    points.append(neighbour.getLocation())
        if points:
            positions[inst.getName()] = (sum(p[0] for p in points) // len(points),
                                         sum(p[1] for p in points) // len(points))

# Spread placement of the new cells (place_eco.py)
# Legalizing every new cell at its starting place packed them into one block (the first ECO
# run), where held M2 wires left a pin one free track or none and the new nets crossed each
# other's landings: 8 shorts that the router could not remove. Each new cell therefore takes,
# nearest its starting place first (cells nearest the registers' centre first), a place with
# room beside it from other new cells and with free M2 tracks over every pin. The places that
# the removed cells vacated are free sites too.
units = block.getDbUnitsPerMicron()
reach = int(float(os.environ.get("ECO_PLACE_REACH_UM", "15")) * units)
reroute_names = {name for name in touched if block.findNet(name) is not None}
xs = [p[0] for p in positions.values()] + [b[0] for _, _, b in removed]
ys = [p[1] for p in positions.values()] + [b[1] for _, _, b in removed]
placer = place_eco.Placer(block, (min(xs) - reach, min(ys) - reach, max(xs) + reach, max(ys) + reach),
                          reroute_names, added, set(os.environ["FILL_CELLS"].split()))
added_set = set(added)
order = sorted(added, key=lambda inst: abs(positions[inst.getName()][0] - center[0]) +
               abs(positions[inst.getName()][1] - center[1]))
for inst in order:
    if not placer.place(inst, positions[inst.getName()], reach):
        raise SystemExit("ECO netlist: no place for %s within %.1f um" % (inst.getName(), reach / units))
fills_removed = placer.remove_fills()
log("%d fill cells taken out" % fills_removed)
clock_m2 = placer.clock_m2
placed = placer.placed

# The flow's legalizer confirms the places, with every released cell locked and the clock
# wires on M2 as blockages, so that it cannot move a new cell under one
blockages = [odb.dbBlockage.create(block, *box) for box in clock_m2]
log("%d clock wire shapes on M2 kept clear of new cells" % len(blockages))
status = {}
for inst in block.getInsts():
    if inst not in added_set:
        status[inst.getName()] = inst.getPlacementStatus()
        inst.setPlacementStatus("LOCKED")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement -verbose")
for blockage in blockages:
    odb.dbBlockage.destroy(blockage)
for inst in block.getInsts():
    if inst.getName() in status:
        inst.setPlacementStatus(status[inst.getName()])
design.evalTclString("global_connect")

shifted = [inst.getName() for inst in added if tuple(inst.getLocation()) != placed[inst.getName()]]
if shifted:
    log("the legalizer moved %d new cells: %s" % (len(shifted), " ".join(shifted[:20])))
access_counts = [placer.access(inst.getMaster(), inst.getOrient(), *inst.getLocation())[0] for inst in added]
log("free M2 tracks over each new cell's tightest pin: %s" % " ".join(
    "%d:%d" % (n, access_counts.count(n)) for n in sorted(set(access_counts))))
moves = [abs(inst.getLocation()[0] - positions[inst.getName()][0]) +
         abs(inst.getLocation()[1] - positions[inst.getName()][1]) for inst in added]
log("new cells placed %.2f um from their starting places on average, %.2f um at most" % (
    sum(moves) / len(moves) / units, max(moves) / units))

# Nets whose pins changed lose their wires and are routed again
reroute = sorted(name for name in touched if block.findNet(name) is not None)
for name in reroute:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    net.setWireOrdered(False)
log("%d nets to route" % len(reroute))

with open(os.path.join(out_dir, "nets_to_route.txt"), "w") as handle:
    handle.write("\n".join(reroute) + "\n")
with open(os.path.join(out_dir, "new_cells.txt"), "w") as handle:
    handle.write("".join(inst.getName() + "\n" for inst in added))
with open(os.path.join(out_dir, "netlist_eco.json"), "w") as handle:
    json.dump({"changed_points": changed,
               "cells_removed": sorted(name for name, _, _ in removed),
               "removed_boxes": {name: box for name, _, box in removed},
               "removed_masters": {name: master for name, master, _ in removed},
               "cells_added": sorted(inst.getName() for inst in added),
               "nets_to_route": len(reroute),
               "nets_of_added_and_removed_cells": len(cell_nets),
               "fill_cells_taken_out": fills_removed}, handle, indent=1)
design.writeDb(os.path.join(out_dir, "5_eco_placed.odb"))
log("wrote %s" % os.path.join(out_dir, "5_eco_placed.odb"))

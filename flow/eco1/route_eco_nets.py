# Routes the listed nets of a placed ECO database and leaves every other wire as it is

import argparse
import os
import re
import resource
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
import openroad

import wires

parser = argparse.ArgumentParser()
parser.add_argument("input", help="placed ODB, the nets to route without wires")
parser.add_argument("net_list", help="nets to route, one name a line")
parser.add_argument("output", help="ODB written with the routed nets")
parser.add_argument("--work", help="folder for the scratch DEF and the router's logs")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

work = args.work or os.path.splitext(args.output)[0] + "_work"
os.makedirs(work, exist_ok=True)
started = time.time()
steps = []


def lap(name):
    steps.append((name, time.time()))
    print(f"[eco-route] {name} done at {time.time() - started:.1f} s", flush=True)


def fail(message):
    print(f"[eco-route] FAIL {message}", flush=True)
    sys.exit(1)


# Main database and net list
main_db = odb.dbDatabase.create()
odb.read_db(main_db, args.input)
block = main_db.getChip().getBlock()

with open(args.net_list) as stream:
    names = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
if len(set(names)) != len(names):
    fail(f"{args.net_list} names a net twice")
listed = set(names)

problems = []
for name in names:
    net = block.findNet(name)
    if net is None:
        problems.append(f"{name}: no such net")
    elif net.isSpecial():
        problems.append(f"{name}: special net")
    elif net.getWire() is not None:
        problems.append(f"{name}: has a wire already")
if problems:
    fail("net list does not fit the database:\n  " + "\n  ".join(problems))

# Nets that need wires but are not listed stay unrouted, because every net off the list is held.
open_nets = sorted(net.getName() for net in block.getNets()
                   if not net.isSpecial() and net.getWire() is None and net.getName() not in listed
                   and len(net.getITerms()) + len(net.getBTerms()) >= 2)
if open_nets:
    print(f"[eco-route] WARNING {len(open_nets)} unlisted nets have no wire and stay open: "
          + " ".join(open_nets[:20]), flush=True)
lap("read")

# Scratch database from DEF
# The router works on a copy read from DEF, as routing a copy loaded from the ODB is known to
# crash. Nothing from the scratch copy reaches the output but the listed nets' wires.
scratch_def = os.path.join(work, "scratch.def")
odb.write_def(block, scratch_def)

tech = openroad.Tech()
for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(scratch_def)
scratch = design.getBlock()


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} eco_message") != "0":
        fail(f"{command}\n  {design.evalTclString('set eco_message')}")


# The thread count given on the command line did not reach the router under -python.
tcl(f"set_thread_count {args.threads}")
print(f"[eco-route] threads {design.evalTclString('thread_count')}", flush=True)

lap("scratch")

# Hold every other net
# ECO_ROUTE_HOLD=special (the default): held nets become special, with their wire shapes as
# special wires, which the router keeps as fixed shapes. It checks no corner spacing against
# them, so route_rounds.sh checks the spliced result and releases the held net of each violation.
# ECO_ROUTE_HOLD=plain: held nets near the ECO stay regular nets with their wires. The global
# router makes guides only for nets without a wire, and the detailed router routes only nets with
# guides and checks its wires against the held ones with every rule; held shapes are compared
# after routing. On gcd that left no new violation, but on this design the router's iterations
# took 13 minutes each and 1,600 violations were left after the second (route_eco_nets.md).
hold = os.environ.get("ECO_ROUTE_HOLD", "special")
if hold not in ("plain", "special"):
    fail(f"ECO_ROUTE_HOLD={hold}: plain or special")
held = 0
held_shapes = 0
held_before = {}
for net in scratch.getNets():
    if net.getName() in listed or net.isSpecial():
        continue
    if hold == "special":
        held_shapes += wires.make_special(net)
    else:
        held_before[net.getName()] = wires.shape_set(net)
        held_shapes += len(held_before[net.getName()])
    held += 1
missing = [name for name in names if scratch.findNet(name) is None]
if missing:
    fail("nets lost in the scratch DEF: " + " ".join(missing[:20]))
print(f"[eco-route] held {held} nets ({hold}), {held_shapes} shapes", flush=True)
# Keep-outs from earlier rounds, where the rule check of the spliced result found the router's
# wires too close to a held wire
keepouts = 0
if os.environ.get("ECO_ROUTE_KEEPOUTS"):
    with open(os.environ["ECO_ROUTE_KEEPOUTS"]) as stream:
        for line in stream:
            if line.strip():
                layer_name, *corners = line.split()
                layer = scratch.getTech().findLayer(layer_name)
                odb.dbObstruction.create(scratch, layer, *(int(value) for value in corners))
                keepouts += 1
print(f"[eco-route] {keepouts} keep-outs from earlier rounds", flush=True)
lap("hold")

# Global route
# Guides are made for the listed nets only. Congestion is allowed so that a crowded spot
# among the held wires cannot stop the run, and is left to the detailed router.
tcl(f"source {os.environ['FASTROUTE_TCL']}")
tcl("global_route -allow_congestion -congestion_iterations 30 -verbose")
guided = sorted(name for name in held_before if scratch.findNet(name).getGuides())
if guided:
    fail(f"the global router made guides for {len(guided)} held nets: " + " ".join(guided[:20]))
unguided = sorted(name for name in names if not scratch.findNet(name).getGuides())
if unguided:
    print(f"[eco-route] WARNING {len(unguided)} listed nets got no guides: " + " ".join(unguided[:20]),
          flush=True)

# Held nets far from the ECO
# The detailed router sees every rule break among regular wires, those that the release's wires
# show in its own check too, and revisits each of them in every iteration, over the whole die.
# Held nets with no shape within ECO_ROUTE_NEAR (um, default 2) of a listed net's guide therefore
# become special, as in the special hold: no new wire can come near them, so the rules that the
# router leaves unchecked against special wiring cannot matter there.
if hold == "plain":
    near = int(float(os.environ.get("ECO_ROUTE_NEAR", "2")) * scratch.getDbUnitsPerMicron())
    bin_size = 10 * scratch.getDbUnitsPerMicron()
    bins = {}
    for name in names:
        for guide in scratch.findNet(name).getGuides():
            box = guide.getBox()
            area = (box.xMin() - near, box.yMin() - near, box.xMax() + near, box.yMax() + near)
            for bx in range(area[0] // bin_size, area[2] // bin_size + 1):
                for by in range(area[1] // bin_size, area[3] // bin_size + 1):
                    bins.setdefault((bx, by), []).append(area)

    def close(box):
        for bx in range(box[1] // bin_size, box[3] // bin_size + 1):
            for by in range(box[2] // bin_size, box[4] // bin_size + 1):
                for x1, y1, x2, y2 in bins.get((bx, by), ()):
                    if box[1] <= x2 and x1 <= box[3] and box[2] <= y2 and y1 <= box[4]:
                        return True
        return False

    far = []
    for name, shapes in held_before.items():
        boxes = []
        for shape in shapes:
            if shape[0] == "via":
                boxes.append((None, shape[2], shape[3], shape[2], shape[3]))
            elif shape[0] == "patch":
                boxes.append(shape[1:])
            else:
                boxes.append(shape)
        if not any(close(box) for box in boxes):
            far.append(name)
    for name in far:
        wires.make_special(scratch.findNet(name))
        del held_before[name]
    print(f"[eco-route] {len(held_before)} held nets near the ECO's guides stay regular, "
          f"{len(far)} far ones made special", flush=True)
lap("global route")

# Detailed route, arguments as in the flow's detail_route.tcl
# The layer range comes from set_routing_layers in the platform's global route settings.
# The PDN via repair is left out even where the platform asks for it, because it changes
# the power grid.
route_args = [
    "-droute_end_iter", os.environ.get("DETAILED_ROUTE_END_ITERATION") or "64",
    "-verbose", "1",
    "-output_drc", os.path.join(work, "route_drc.rpt"),
    "-output_maze", os.path.join(work, "maze.log"),
]
for variable, option in [("dbProcessNode", "-db_process_node"), ("OR_SEED", "-or_seed"),
                         ("OR_K", "-or_k"), ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                         ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer")]:
    if os.environ.get(variable):
        route_args += [option, os.environ[variable]]
if os.environ.get("DISABLE_VIA_GEN", "0") not in ("", "0"):
    route_args.append("-disable_via_gen")

route_log = os.path.join(work, "detailed_route.log")
command = "detailed_route " + " ".join(route_args)
print(f"[eco-route] {command}", flush=True)
tcl(f"tee -file {route_log} {{{command}}}")
lap("detailed route")

with open(route_log) as stream:
    log = stream.read()
per_iteration = [int(count) for count in re.findall(r"DRT-0199\]\s+Number of violations = (\d+)", log)]
# Violations at the end: those that name a listed net are the ECO's; the rest lie among held
# wires and were in the input.
with open(os.path.join(work, "route_drc.rpt")) as stream:
    drc_report = stream.read()
plain_names = {name.replace("\\", "") for name in names}
final_violations = 0
held_violations = 0
for sources in re.findall(r"violation type: .*\n\s*srcs:(.*)", drc_report):
    if {name.replace("\\", "") for name in re.findall(r"net:(\S+)", sources)} & plain_names:
        final_violations += 1
    else:
        held_violations += 1

# Held wires in the scratch copy after routing
held_changed = sorted(name for name, shapes in held_before.items()
                      if wires.shape_set(scratch.findNet(name)) != shapes)

# Splice the routed wires into the main database
unrouted = []
mismatched = []
new_vias = []
for name in names:
    routed = scratch.findNet(name).getWire()
    if routed is None:
        unrouted.append(name)
        continue
    decoded = wires.decode(routed)
    for step in decoded:
        if step[0] != wires.Decoder.VIA:
            continue
        source = scratch.findVia(step[2])
        target = block.findVia(step[2])
        if target is None:
            wires.copy_via(source, block)
            new_vias.append(step[2])
        elif wires.via_boxes(target) != wires.via_boxes(source):
            fail(f"block via {step[2]} differs between the scratch copy and the database")
    net = block.findNet(name)
    copied = wires.encode(decoded, net)
    if wires.without_indices(wires.decode(copied)) != wires.without_indices(decoded):
        mismatched.append(name)
lap("splice")

odb.write_db(main_db, args.output)
lap("write")

# Summary
peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
print()
print(f"ECO route of {args.input}")
print(f"  nets listed            {len(names)}")
print(f"  nets routed            {len(names) - len(unrouted)}")
print(f"  nets held              {held} ({hold} in the scratch copy, {held_shapes} shapes)")
print(f"  held wires changed     {len(held_changed)}" + ("" if hold == "plain" else " (not compared)"))
print(f"  violations by iteration {' '.join(str(count) for count in per_iteration)}")
print(f"  violations at the end  {final_violations} naming a listed net, {held_violations} among held "
      "wires only")
print(f"  block vias added       {len(new_vias)} {' '.join(sorted(set(new_vias)))}")
print(f"  splice mismatches      {len(mismatched)}")
last = started
for name, stamp in steps:
    print(f"  {name:<22} {stamp - last:8.1f} s")
    last = stamp
print(f"  run time               {time.time() - started:.1f} s, peak memory {peak:.0f} MB")

errors = []
if unrouted:
    errors.append(f"{len(unrouted)} nets without a wire after routing: " + " ".join(unrouted[:20]))
if not per_iteration:
    errors.append("no violation count in the router's log")
# The router counts against held nets as special wiring, which is not their geometry in the
# database. With ECO_ROUTE_ROUTER_VIOLATIONS=report (route_rounds.sh) its last count is printed
# and the rule check on the spliced database (check_region.py) and check_eco_route.py judge the
# result instead.
if final_violations and os.environ.get("ECO_ROUTE_ROUTER_VIOLATIONS", "fail") == "report":
    print(f"[eco-route] router ended with {final_violations} violations naming a listed net, left to the "
          "check of the spliced database", flush=True)
elif final_violations:
    errors.append(f"router ended with {final_violations} violations naming a listed net")
if held_changed:
    errors.append(f"the router changed {len(held_changed)} held wires: " + " ".join(held_changed[:20]))
if mismatched:
    errors.append("copied wires differ from the routed ones: " + " ".join(mismatched[:20]))
if errors:
    fail("\n  ".join(errors))
print("[eco-route] PASS", flush=True)

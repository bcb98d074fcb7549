"""Holds the placed mirissa_oqu and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

UTILIZATION = 0.56
ASPECT = 1.6

# The compact outline (release 1.2) is fixed rather than derived from a utilization: core
# 2,520 sites by 315 rows, die with the release's margins, at most 90% of release 1.0.1's die.
COMPACT_CORE_UM = (3.456, 2.16, 139.536, 87.21)
COMPACT_DIE_UM = (0.0, 0.0, 142.992, 89.37)
COMPACT_DIE_MAX_UM2 = 12783.0
ROW_HEIGHT_UM = 0.27
SITE_UM = 0.054
MAX_LAYER = "M7"
CHAINS = 16
HCLK_CHAIN = 15
CHAIN_LIMIT = 1000
HALO_MIN_UM = 1.0

EDGES = [
    ("west", ["wi_*", "pl_*"]),
    ("south", ["ts_*"]),
    ("east", ["res_*", "ahb_*", "hclk", "hresetn"]),
    ("north", ["clk", "rst_n", "scan_*"]),
]

failures = []


def check(passed, label, detail=""):
    print(f"{'PASS' if passed else 'FAIL'}  {label}{': ' + detail if detail else ''}")
    if not passed:
        failures.append(label)


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def flow_settings(outline):
    """The release's flow settings, and for the compact outline its own on top."""
    settings = {}
    files = [ROOT / "flow" / "config.mk"]
    if outline == "compact":
        files.append(ROOT / "flow" / "compact" / "config.mk")
    for path in files:
        for line in path.read_text().splitlines():
            found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found[1]] = found[2]
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, box):
    return um(block, box.dx()) * um(block, box.dy())


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlap(one, other):
    ax0, ay0, ax1, ay1 = corners(one)
    bx0, by0, bx1, by1 = other
    return ax0 < bx1 and bx0 < ax1 and ay0 < by1 and by0 < ay1


def covers(box, area):
    x0, y0, x1, y1 = area
    return box.xMin() <= x0 and box.yMin() <= y0 and box.xMax() >= x1 and box.yMax() >= y1


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def pin_side(inst):
    """The edge of a macro that carries its signal pins."""
    box = inst.getBBox()
    xs = [term.getBBox().xCenter() for term in inst.getITerms() if term.getSigType() == "SIGNAL"]
    ys = [term.getBBox().yCenter() for term in inst.getITerms() if term.getSigType() == "SIGNAL"]
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    offsets = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
    return min(offsets, key=offsets.get)


def driver(net):
    if net is None:
        return None
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for port in net.getBTerms():
        return port
    return None


def through_buffers(term):
    """The driver of an input pin's net, looking through buffers and inverters."""
    return source_of(term.getNet())


def source_of(net):
    source = driver(net)
    while isinstance(source, odb.dbITerm) and re.match(r"(BUF|INV|HB)", source.getInst().getMaster().getName()):
        inputs = [other for other in source.getInst().getITerms() if other.isInputSignal()]
        source = driver(inputs[0].getNet())
    return source


def clock_port(flop):
    source = through_buffers(flop.findITerm("CLK"))
    while isinstance(source, odb.dbITerm) and source.getInst().getMaster().getName().startswith("ICG"):
        source = through_buffers(source.getInst().findITerm("CLK"))
    return source.getName() if isinstance(source, odb.dbBTerm) else None


def second_stage(first):
    """The flop that a synchronizer's first stage feeds, through the inverters of QN-only flops."""
    nets = [first.findITerm("QN").getNet()]
    for _ in range(4):
        following = []
        for net in nets:
            for load in net.getITerms():
                master = load.getInst().getMaster().getName()
                if master.startswith("SDFH") and load.getMTerm().getName() == "D":
                    return load.getInst()
                if re.match(r"(INV|BUF)", master) and load.isInputSignal():
                    following.append(load.getInst().findITerm("Y").getNet())
        nets = following
    return None


def check_settings(settings, outline):
    if outline == "compact":
        check(settings.get("CORE_UTILIZATION") == "", "CORE_UTILIZATION unset, the outline is fixed",
              settings.get("CORE_UTILIZATION", "unset") or "empty")
        for name, wanted in (("DIE_AREA", COMPACT_DIE_UM), ("CORE_AREA", COMPACT_CORE_UM)):
            value = [float(field) for field in settings.get(name, "").split()]
            check(len(value) == 4 and all(abs(a - b) < 1e-6 for a, b in zip(value, wanted)),
                  f"{name} is the compact outline's", settings.get(name, "unset"))
        check(settings.get("OQU_DEPTH_BACK_TO_BACK") == "1", "depth pairs back to back",
              settings.get("OQU_DEPTH_BACK_TO_BACK", "unset"))
    else:
        check(settings.get("CORE_UTILIZATION") == "56", "CORE_UTILIZATION is 56",
              settings.get("CORE_UTILIZATION", "unset"))
    aspect = float(settings.get("CORE_ASPECT_RATIO", "0"))
    check(abs(aspect - 1 / ASPECT) < 1e-3, "CORE_ASPECT_RATIO is 1/1.6", str(aspect))
    check(settings.get("MAX_ROUTING_LAYER") == MAX_LAYER, f"MAX_ROUTING_LAYER is {MAX_LAYER}",
          settings.get("MAX_ROUTING_LAYER", "unset"))


def check_outline(synthesized, block, outline):
    core, die = block.getCoreArea(), block.getDieArea()
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in synthesized.getInsts())
    start = um(block, um(block, cells)) / area_um2(block, core)
    if outline == "compact":
        for name, box, wanted in (("core", core, COMPACT_CORE_UM), ("die", die, COMPACT_DIE_UM)):
            found = tuple(um(block, value) for value in corners(box))
            check(all(abs(a - b) < 1e-6 for a, b in zip(found, wanted)), f"{name} is the compact outline",
                  "(" + ", ".join(f"{value:.3f}" for value in found) + ")")
        sites, rows = round(um(block, core.dx()) / SITE_UM), round(um(block, core.dy()) / ROW_HEIGHT_UM)
        check((sites, rows) == (2520, 315), "core 2,520 sites by 315 rows", f"{sites} by {rows}")
        check(area_um2(block, die) <= COMPACT_DIE_MAX_UM2, f"die at most {COMPACT_DIE_MAX_UM2:,.1f} um2",
              f"{area_um2(block, die):,.1f} um2")
        print(f"INFO  floorplan utilization {100 * start:.2f}% of the synthesized netlist (a result on this outline)")
    else:
        check(abs(start - UTILIZATION) <= 0.005, "floorplan utilization 56% of the synthesized netlist",
              f"{100 * start:.2f}%")

    placed = 0
    for inst in block.getInsts():
        if inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER") and inst.isPlaced():
            placed += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    print(f"INFO  placed utilization {100 * um(block, um(block, placed)) / area_um2(block, core):.2f}%"
          f", core {um(block, core.dx()):.3f} x {um(block, core.dy()):.3f} um"
          f", die {um(block, die.dx()):.3f} x {um(block, die.dy()):.3f} um")

    for name, box in (("core", core), ("die", die)):
        ratio = box.dx() / box.dy()
        check(abs(ratio - ASPECT) <= 0.01, f"{name} outline 1.6:1, wider than tall", f"{ratio:.4f}")


def check_keepouts(block):
    halo = round(HALO_MIN_UM * block.getDbUnitsPerMicron())
    rows = [row.getBBox() for row in block.getRows()]
    for macro in macros(block):
        box = macro.getBBox()
        grown = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        guarded = any(
            blockage.getInstance() is not None and blockage.getInstance().getName() == macro.getName()
            and covers(blockage.getBBox(), grown)
            for blockage in block.getBlockages())
        rowless = not any(overlap(row, grown) for row in rows)
        check(guarded and rowless, f"keep-out around {macro.getName()}",
              f"blockage {'yes' if guarded else 'no'}, rows {'clear' if rowless else 'inside'}")


def check_pins(block):
    die = block.getDieArea()
    wrong = []
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        name = port.getName()
        edge = next((edge for edge, patterns in EDGES if any(glob_match(p, name) for p in patterns)), None)
        boxes = [box for pin in port.getBPins() for box in pin.getBoxes()]
        if edge is None or not boxes:
            wrong.append(f"{name} ({'no edge planned' if edge is None else 'not placed'})")
            continue
        box = boxes[0]
        seen = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        if not seen[edge]:
            wrong.append(f"{name} (not on the {edge} edge)")
    check(not wrong, "every pin on its edge", ", ".join(wrong[:8]) + (" ..." if len(wrong) > 8 else ""))


def check_macros(block, outline):
    core = block.getCoreArea()
    edge_gap = round(1.0 * block.getDbUnitsPerMicron())
    found = {macro.getName(): macro for macro in macros(block)}
    planes = [macro for name, macro in found.items() if "plane" in name]
    tables = [macro for name, macro in found.items() if "query_table" in name]
    depths = sorted((macro for name, macro in found.items() if "g_macro" in name), key=lambda m: m.getBBox().xMin())
    check(len(planes) == 2 and len(tables) == 1 and len(depths) == 6, "nine macros by role",
          f"{len(planes)} plane, {len(depths)} depth, {len(tables)} table")
    for macro in planes:
        check(pin_side(macro) == "east" and macro.getBBox().xMin() - core.xMin() <= edge_gap,
              f"plane macro {macro.getName()} on the west edge, pins east",
              f"{macro.getOrient()}, pins {pin_side(macro)}")
    for macro in tables:
        check(pin_side(macro) == "west" and core.xMax() - macro.getBBox().xMax() <= edge_gap,
              f"query table {macro.getName()} on the east edge, pins west",
              f"{macro.getOrient()}, pins {pin_side(macro)}")
    for left, right in zip(depths[0::2], depths[1::2]):
        channel = um(block, right.getBBox().xMin() - left.getBBox().xMax())
        check(pin_side(left) == "east" and pin_side(right) == "west" and channel >= 5.0,
              f"depth pair {left.getName()} | {right.getName()} faces its channel",
              f"pins {pin_side(left)} | {pin_side(right)}, channel {channel:.2f} um")
    if outline == "compact" and len(depths) == 6:
        # Neighbouring pairs' macros pinless edge to pinless edge, closer than a row's end caps
        for left, right in ((depths[1], depths[2]), (depths[3], depths[4])):
            gap = um(block, right.getBBox().xMin() - left.getBBox().xMax())
            check(pin_side(left) == "west" and pin_side(right) == "east" and 0 <= gap <= 0.1,
                  f"{left.getName()} and {right.getName()} back to back", f"gap {gap:.3f} um")


def report_row_fill(block):
    """Row area and the standard cells in it, by region of the floorplan: the three channels
    between the depth pairs, the tile-port strip under them, the band above them, and the
    columns beside the plane and query table macros. A cell counts where its centre is."""
    depths = sorted((m for m in macros(block) if "g_macro" in m.getName()), key=lambda m: m.getBBox().xMin())
    planes = [m for m in macros(block) if "plane" in m.getName()]
    tables = [m for m in macros(block) if "query_table" in m.getName()]
    if len(depths) != 6 or not planes or not tables:
        check(False, "row fill could not be measured", "macros missing")
        return
    core = block.getCoreArea()
    low = min(m.getBBox().yMin() for m in depths)
    high = max(m.getBBox().yMax() for m in depths)
    west = max(m.getBBox().xMax() for m in planes)
    east = min(m.getBBox().xMin() for m in tables)
    regions = [(f"channel {pair}", (depths[2 * pair].getBBox().xMax(), low, depths[2 * pair + 1].getBBox().xMin(), high))
               for pair in range(3)]
    regions += [("tile-port strip", (west, core.yMin(), east, low)),
                ("band above the pairs", (west, high, east, core.yMax())),
                ("plane column", (core.xMin(), core.yMin(), west, core.yMax())),
                ("table column", (east, core.yMin(), core.xMax(), core.yMax())),
                ("core", corners(core))]
    cells = [(((inst.getBBox().xMin() + inst.getBBox().xMax()) // 2, (inst.getBBox().yMin() + inst.getBBox().yMax()) // 2),
              inst.getMaster().getWidth() * inst.getMaster().getHeight())
             for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced() and inst.getMaster().getType() != "CORE_SPACER"]
    for name, (x0, y0, x1, y1) in regions:
        rows = 0
        for row in block.getRows():
            box = row.getBBox()
            dx = min(box.xMax(), x1) - max(box.xMin(), x0)
            dy = min(box.yMax(), y1) - max(box.yMin(), y0)
            if dx > 0 and dy > 0:
                rows += dx * dy
        used = sum(area for (x, y), area in cells if x0 <= x < x1 and y0 <= y < y1)
        fill = f"{100 * used / rows:.1f}%" if rows else "no rows"
        print(f"INFO  row fill {name}: {um(block, um(block, used)):,.1f} of {um(block, um(block, rows)):,.1f} um2"
              f" ({fill}), {um(block, x1 - x0):.2f} um wide")


def check_scan(block):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    others = [inst.getName() for inst in block.getInsts()
              if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
              and not inst.getMaster().getName().startswith(("SDFH", "ICG"))]
    check(not others, "every register is a scan flop", ", ".join(others[:5]))

    scan_en = [name for name, flop in flops.items()
               if not isinstance(through_buffers(flop.findITerm("SE")), odb.dbBTerm)
               or through_buffers(flop.findITerm("SE")).getName() != "scan_en"]
    check(not scan_en, "scan_en reaches every scan flop", f"{len(scan_en)} without it")

    on_chain = set()
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_out[{chain}]")
        source = source_of(port.getNet()) if port else None
        members = []
        while isinstance(source, odb.dbITerm) and source.getInst().getName() in flops and len(members) <= len(flops):
            members.append(source.getInst())
            source = through_buffers(source.getInst().findITerm("SI"))
        members.reverse()
        closed = isinstance(source, odb.dbBTerm) and source.getName() == f"scan_in[{chain}]"
        clocks = {clock_port(flop) for flop in members}
        wanted = "hclk" if chain == HCLK_CHAIN else "clk"
        ending = members[-1].getName() if members else ""
        stray = [a.getName() for a, b in zip(members, members[1:] + [None])
                 if "first_stage" in a.getName() and (b is None or second_stage(a) is None
                                                      or b.getName() != second_stage(a).getName())]
        on_chain.update(flop.getName() for flop in members)
        check(closed and 0 < len(members) <= CHAIN_LIMIT and clocks == {wanted}
              and not stray,
              f"scan chain {chain}",
              f"{len(members)} flops, clocks {sorted(c or 'none' for c in clocks)}, "
              f"{'from scan_in' if closed else 'open'}, ends on {ending or 'nothing'}"
              + (f", synchronizer split at {stray[0]}" if stray else ""))
    missing = sorted(set(flops) - on_chain)
    check(not missing, "every scan flop on a chain", f"{len(missing)} left out" if missing else f"{len(flops)} flops")


def check_layers(block):
    tech = block.getTech()
    top = tech.findLayer(MAX_LAYER).getRoutingLevel()
    high = []
    for port in block.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                if port.getSigType() not in ("POWER", "GROUND") and level > top:
                    high.append(port.getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.append(net.getName())
        if net.getWire() is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while (kind := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    high.append(net.getName())
                    break
    check(not high, f"no signal above {MAX_LAYER}", ", ".join(sorted(set(high))[:8]))

    supply_pins = {port.getName(): {box.getTechLayer().getName() for pin in port.getBPins() for box in pin.getBoxes()}
                   for port in block.getBTerms() if port.getSigType() in ("POWER", "GROUND")}
    check(bool(supply_pins) and all("M9" in layers for layers in supply_pins.values()),
          "supply pins on M9", ", ".join(f"{name} {sorted(layers)}" for name, layers in supply_pins.items()))


def break_design(block, what):
    """Spoils one target in memory, to see the check fail."""
    if what == "orientation":
        plane = next(macro for macro in macros(block) if "plane" in macro.getName())
        plane.setPlacementStatus("PLACED")
        plane.setOrient("R0")
    elif what == "pin":
        port = next(port for port in block.getBTerms() if port.getName().startswith("wi_"))
        for pin in port.getBPins():
            for box in list(pin.getBoxes()):
                layer, width, low, high = box.getTechLayer(), box.getDX(), box.yMin(), box.yMax()
                odb.dbBox_destroy(box)
                odb.dbBox_create(pin, layer, block.getDieArea().xMax() - width, low, block.getDieArea().xMax(), high)
    elif what == "halo":
        for blockage in list(block.getBlockages()):
            if blockage.getInstance() is not None:
                odb.dbBlockage_destroy(blockage)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="the placed database, 3_3_place_gp.odb or later")
    parser.add_argument("--outline", choices=["release", "compact"], default="release",
                        help="release: 56%% starting utilization; compact: the fixed outline of release 1.2")
    parser.add_argument("--break", dest="spoil", choices=["orientation", "pin", "halo"],
                        help="spoil one target first, to see the check fail")
    args = parser.parse_args()

    placed = Path(args.placed)
    for needed in (placed, placed.parent / "1_synth.odb"):
        if not needed.is_file():
            print(f"FAIL  check could not run: {needed} is missing")
            print("FLOORPLAN CHECK FAIL (1 failed)")
            sys.exit(1)
    _, synthesized = load(placed.parent / "1_synth.odb")
    _, block = load(placed)
    if args.spoil:
        break_design(block, args.spoil)

    print(f"INFO  outline {args.outline}")
    for step in (lambda: check_settings(flow_settings(args.outline), args.outline),
                 lambda: check_outline(synthesized, block, args.outline),
                 lambda: check_keepouts(block),
                 lambda: check_pins(block),
                 lambda: check_macros(block, args.outline),
                 lambda: report_row_fill(block),
                 lambda: check_scan(block),
                 lambda: check_layers(block)):
        try:
            step()
        except Exception as error:
            check(False, "check could not run", f"{type(error).__name__}: {error}")

    print(f"FLOORPLAN CHECK {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)


main()

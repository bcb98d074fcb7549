"""Holds a mirissa_oqu layout to the targets that signoff does not measure."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")

SLVT_LIMIT = 0.25
UTILIZATION = 0.56
ASPECT = 1.6
# The compact outline of release 1.2: fixed core and die, at most 90% of release 1.0.1's die
COMPACT_CORE_UM = (3.456, 2.16, 139.536, 87.21)
COMPACT_DIE_UM = (0.0, 0.0, 142.992, 89.37)
COMPACT_DIE_MAX_UM2 = 12783.0
REGISTER_SKEW_PS = {"ss": 120.0, "ff": 75.0}
MACRO_LEAD_PS = {"ss": (20.0, 150.0), "ff": (10.0, 100.0)}
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")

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


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL
            and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]


def check_vt(block):
    cells = logic_cells(block)
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = slvt / len(cells)
    check(share <= SLVT_LIMIT, "SLVT at most 25% of the cells",
          f"{slvt} of {len(cells)}, {100 * share:.1f}%")


def check_utilization(synthesized, block, outline):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    start = sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight())
                for inst in synthesized.getInsts()) / core_area
    if outline == "compact":
        print(f"INFO  floorplan at {100 * start:.2f}% of the synthesized netlist (a result on the fixed outline)")
    else:
        check(abs(start - UTILIZATION) <= 0.005, "floorplan at 56% of the synthesized netlist",
              f"{100 * start:.2f}%")
    placed = sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight())
                 for inst in block.getInsts()
                 if inst.getMaster().getType() != "CORE_SPACER"
                 and not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    print(f"INFO  utilization {100 * placed / core_area:.1f}% of the core, "
          f"{100 * (placed / core_area - start):+.1f} points from the floorplan")


def check_macro_hold(block):
    """Hold buffers that end on a register file's input; the macro clock plan wants none."""
    buffered = set()
    for inst in block.getInsts():
        if not inst.getName().startswith("hold"):
            continue
        for term in inst.findITerm("Y").getNet().getITerms():
            if term.getInst().getMaster().isBlock():
                buffered.add(f"{term.getInst().getName()}/{term.getMTerm().getName()}")
    holds = sum(1 for inst in block.getInsts() if inst.getName().startswith("hold"))
    check(not buffered, "no hold buffer on a register file input",
          f"{len(buffered)} of them buffered; {holds} hold buffers in all")


def check_outline(block, outline):
    for name, box in (("core", block.getCoreArea()), ("die", block.getDieArea())):
        ratio = box.dx() / box.dy()
        check(abs(ratio - ASPECT) <= 0.01, f"{name} outline 1.6:1", f"{ratio:.4f}")
    if outline == "compact":
        for name, box, wanted in (("core", block.getCoreArea(), COMPACT_CORE_UM),
                                  ("die", block.getDieArea(), COMPACT_DIE_UM)):
            found = [um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
            check(all(abs(a - b) < 1e-6 for a, b in zip(found, wanted)), f"{name} is the compact outline",
                  "(" + ", ".join(f"{value:.3f}" for value in found) + ")")
        die = block.getDieArea()
        area = um(block, die.dx()) * um(block, die.dy())
        check(area <= COMPACT_DIE_MAX_UM2, f"die at most {COMPACT_DIE_MAX_UM2:,.1f} um2", f"{area:,.1f} um2")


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


# Clock arrivals, one corner a session as sign-off does
CLOCK_TCL = r"""
foreach lib $libs { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
source $sdc
if {$spef ne ""} {
    read_spef $spef
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pins {rclk wclk}
        set kind macro
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set pins CLK
        set kind register
    } else {
        continue
    }
    foreach name $pins {
        set pin [get_pins "[$inst getName]/$name"]
        if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            continue
        }
        lappend arrivals [list $kind [$inst getName] [get_property $pin arrival_max_rise]]
    }
}
set out [open $output w]
puts $out [join $arrivals \n]
close $out
"""


def clock_arrivals(database, spef, corner, folder):
    pattern = {"ss": "*SS_nldm*", "ff": "*FF_nldm*"}[corner]
    libs = [str(lib) for lib in sorted((PLATFORM / "lib" / "NLDM").glob(pattern))
            if "RVT" not in lib.name and ("_LVT_" in lib.name or "_SLVT_" in lib.name)]
    libs += [str(PLATFORM / "lib" / "NLDM" / f"fakeregfile_{size}.lib") for size in ("128x64", "64x64")]
    script = folder / f"clock_{corner}.tcl"
    output = folder / f"clock_{corner}.txt"
    script.write_text(
        f"set libs {{{' '.join(libs)}}}\nset database {database}\nset sdc {ROOT / 'flow' / 'sdc' / 'func.sdc'}\n"
        f"set spef {{{spef or ''}}}\nset platform {PLATFORM}\nset output {output}\n" + CLOCK_TCL)
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                         capture_output=True, text=True)
    if run.returncode != 0 or not output.is_file():
        raise RuntimeError(f"openroad stopped at {corner}: {run.stdout[-400:]}{run.stderr[-400:]}")
    rows = [line.rsplit(" ", 1) for line in output.read_text().splitlines() if line.strip()]
    return [(row[0].split(" ", 1)[0], row[0].split(" ", 1)[1].strip("{}"), float(row[1])) for row in rows]


def check_clock(database, spef, corner, folder, spoil):
    arrivals = clock_arrivals(database, spef, corner, folder)
    registers = sorted(value for kind, _, value in arrivals if kind == "register")
    macros = [(name, value) for kind, name, value in arrivals if kind == "macro"]
    if not registers or not macros:
        check(False, f"clock at {corner.upper()}", f"{len(registers)} register and {len(macros)} macro clock pins")
        return
    if spoil:
        macros[0] = (macros[0][0], registers[len(registers) // 2] + 5.0)
    median = registers[len(registers) // 2]
    skew = registers[-1] - registers[0]
    print(f"INFO  clk at {corner.upper()}: {len(registers)} registers, insertion {registers[0]:.1f} to "
          f"{registers[-1]:.1f} ps, median {median:.1f} ps")
    check(skew <= REGISTER_SKEW_PS[corner], f"register skew at {corner.upper()} at most "
          f"{REGISTER_SKEW_PS[corner]:.0f} ps", f"{skew:.1f} ps")
    low, high = MACRO_LEAD_PS[corner]
    leads = [median - value for _, value in macros]
    early = sorted({f"{name} {median - value:.1f}" for name, value in macros if not low <= median - value <= high})
    check(not early, f"macros clocked {low:.0f} to {high:.0f} ps ahead of the median register at {corner.upper()}",
          f"leads {min(leads):.1f} to {max(leads):.1f} ps" + (f"; off: {', '.join(early[:4])}" if early else ""))
    return {"corner": corner, "median_ps": median, "skew_ps": skew, "macro_lead_ps": [min(leads), max(leads)]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="a database after the clock tree, 6_final.odb or 4_cts.odb")
    parser.add_argument("--spef", help="extracted parasitics; without it the wires are estimated from placement")
    parser.add_argument("--outline", choices=["release", "compact"], default="release",
                        help="release: 56%% starting utilization; compact: the fixed outline of release 1.2")
    parser.add_argument("--folder", default=str(ROOT / "build" / "check_implementation"),
                        help="where the clock scripts and figures.json are written")
    parser.add_argument("--break", dest="spoil", choices=["slvt", "pin", "macro"],
                        help="spoil one target first, to see the check fail")
    args = parser.parse_args()

    import odb

    database = Path(args.database).resolve()
    folder = Path(args.folder)
    print(f"INFO  outline {args.outline}")
    folder.mkdir(parents=True, exist_ok=True)
    for needed in (database, database.parent / "1_synth.odb") + ((Path(args.spef),) if args.spef else ()):
        if not needed.is_file():
            print(f"FAIL  check could not run: {needed} is missing")
            print("IMPLEMENTATION CHECK FAIL (1 failed)")
            sys.exit(1)

    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock()
    synthesized_db = odb.dbDatabase.create()
    odb.read_db(synthesized_db, str(database.parent / "1_synth.odb"))
    synthesized = synthesized_db.getChip().getBlock()

    if args.spoil == "slvt":
        cells = logic_cells(block)
        for inst in cells[: len(cells) // 3]:
            swapped = db.findMaster(re.sub(r"_L$", "_SL", inst.getMaster().getName()))
            if swapped is not None:
                inst.swapMaster(swapped)
    elif args.spoil == "pin":
        port = next(port for port in block.getBTerms() if port.getName().startswith("wi_"))
        for pin in port.getBPins():
            for box in list(pin.getBoxes()):
                layer, width, low, high = box.getTechLayer(), box.getDX(), box.yMin(), box.yMax()
                odb.dbBox_destroy(box)
                odb.dbBox_create(pin, layer, block.getDieArea().xMax() - width, low, block.getDieArea().xMax(), high)

    figures = {}
    for step in (lambda: check_vt(block),
                 lambda: check_utilization(synthesized, block, args.outline),
                 lambda: check_outline(block, args.outline),
                 lambda: check_macro_hold(block),
                 lambda: check_pins(block)):
        try:
            step()
        except Exception as error:
            check(False, "check could not run", f"{type(error).__name__}: {error}")
    for corner in ("ss", "ff"):
        try:
            figures[corner] = check_clock(database, args.spef, corner, folder, args.spoil == "macro")
        except Exception as error:
            check(False, f"clock at {corner.upper()} could not be measured", f"{type(error).__name__}: {error}")

    (folder / "figures.json").write_text(json.dumps(figures, indent=2) + "\n")
    print(f"IMPLEMENTATION CHECK {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)


main()

#!/usr/bin/env python3
"""Parent SPEF for parent_top from the unit's own SPEF.

read_spef -path leaves the unit's port nets unannotated, because their parasitics land on the
nets inside the instance while the delay calculator looks up the parent's net. Here every
name moves under u_oqu, with the dividers of the unit's flat names escaped, except the port nets, which become the parent's nets of the same
name, and the clock port nets, whose port node becomes the core leaf buffer's output.
"""

import re
import sys

INSTANCE = "u_oqu"
CLOCK_DRIVERS = {"clk": ("core_clk", "u_core_leaf_clk:Y"), "hclk": ("core_hclk", "u_core_leaf_hclk:Y")}


def main(source, target):
    with open(source) as stream:
        lines = stream.read().split("\n")

    # Port nets keep their names at the parent level
    ports = set()
    in_ports = False
    for line in lines:
        if line.startswith("*PORTS"):
            in_ports = True
            continue
        if in_ports:
            if not line.strip():
                break
            ports.add(line.split()[0])
    if not ports:
        sys.exit(f"{source}: no *PORTS section")

    out = []
    section = None
    mapped = 0
    stitched = set()
    for line in lines:
        if line.startswith("*DESIGN "):
            out.append('*DESIGN "parent_top"')
            continue
        if line.startswith("*NAME_MAP"):
            section = "map"
            out.append(line)
            continue
        if line.startswith("*PORTS"):
            section = "ports"
            out.append(line)
            continue
        if line.startswith("*D_NET"):
            section = "net"
        if section == "map" and line.startswith("*"):
            index, name = line.split(" ", 1)
            if name in ports:
                name = CLOCK_DRIVERS[name][0] if name in CLOCK_DRIVERS else name
                stitched.add(name)
            else:
                name = f"{INSTANCE}/" + re.sub(r"(?<!\\)/", r"\\/", name)
            mapped += 1
            out.append(f"{index} {name}")
            continue
        if section == "ports" and line.strip():
            if line.split()[0] in CLOCK_DRIVERS:
                continue
            out.append(line)
            continue
        if section == "net":
            # A clock port node becomes the core leaf buffer's output pin
            for port, (_, driver) in CLOCK_DRIVERS.items():
                if line == f"*P {port} I":
                    line = f"*I {driver} O"
                line = re.sub(rf"(?<=\s){re.escape(port)}(?=\s|$)", driver, line)
        out.append(line)

    if mapped == 0:
        sys.exit(f"{source}: no *NAME_MAP entries")
    missing = {CLOCK_DRIVERS.get(port, (port,))[0] for port in ports} - stitched
    if missing:
        sys.exit(f"{source}: port nets without a name map entry: {' '.join(sorted(missing))}")
    with open(target, "w") as stream:
        stream.write("\n".join(out))
    print(f"{target}: {mapped} names under {INSTANCE}, {len(stitched)} port nets stitched")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: stitch_spef.py UNIT_SPEF PARENT_SPEF")
    main(sys.argv[1], sys.argv[2])

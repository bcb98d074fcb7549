#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist against the flow's chain list.

Writes the expected length and output polarity of every chain for the shift testbench, one
hex word a chain ({invert, length[15:0]}). Every SDFH stage and every inverter that the
netlist has on the path from scan_in to scan_out inverts, and the stage count is the length
that the chain list gives. Exits non-zero when the netlist and the chain list disagree.
"""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chain_list")
parser.add_argument("expected")
args = parser.parse_args()


def plain(name):
    return name.replace("\\", "").strip()


# Chain list
listed = {}
chain = None
for line in open(args.chain_list):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if fields[0] == "chain":
        chain = int(fields[1])
        listed[chain] = {"clock": fields[2], "length": int(fields[3]), "flops": []}
    else:
        listed[chain]["flops"].append(plain(line))

# Netlist connectivity
text = open(args.netlist).read()
text = re.sub(r"//.*", "", text)
masters = {}
pins = {}
loads = defaultdict(list)
instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
for match in instance.finditer(text):
    master, name, body = match.group(1), plain(match.group(2)), match.group(3)
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    masters[name] = master
    pins[name] = {pin: plain(net) for pin, net in connection.findall(body)}
    for pin, net in pins[name].items():
        loads[plain(net)].append((name, pin))
if not masters:
    sys.exit(f"no cell instances in {args.netlist}")


# The scan inputs and the scan_out port reached from a net through buffers and inverters
def reach(net, chain_out, inverted=0, depth=0):
    found = []
    if net == chain_out:
        found.append(("port", net, inverted))
    if depth > 8:
        return found
    for name, pin in loads[net]:
        master = masters[name]
        if master.startswith("SDFH") and pin == "SI":
            found.append(("flop", name, inverted))
        elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A" and "Y" in pins[name]:
            flip = 1 if "INV" in master else 0
            found += reach(pins[name]["Y"], chain_out, inverted ^ flip, depth + 1)
    return found


problems = 0
expected = []
print(f"{'chain':>5} {'clock':>5} {'listed':>6} {'traced':>6} {'inverters':>9} {'invert':>6}  netlist")
for chain in range(CHAINS):
    entry = listed.get(chain)
    if entry is None:
        print(f"{chain:>5} chain missing from {args.chain_list}")
        problems += 1
        expected.append(0)
        continue
    chain_out = f"scan_out[{chain}]"
    traced = []
    inverters = 0
    net = f"scan_in[{chain}]"
    status = "ok"
    while True:
        ends = [end for end in reach(net, chain_out) if end[0] == "flop" or end[1] == chain_out]
        if len(ends) != 1:
            status = f"{len(ends)} scan loads after {traced[-1] if traced else 'scan_in'}"
            break
        kind, name, inverted = ends[0]
        inverters += inverted
        if kind == "port":
            break
        if name in traced:
            status = f"loop at {name}"
            break
        traced.append(name)
        net = pins[name].get("QN", "")
    if status == "ok" and traced != entry["flops"]:
        first = next((index for index, (a, b) in enumerate(zip(traced, entry["flops"])) if a != b),
                     min(len(traced), len(entry["flops"])))
        status = f"differs from the chain list at stage {first}"
    if status == "ok" and entry["length"] != len(entry["flops"]):
        status = f"chain list gives length {entry['length']} for {len(entry['flops'])} flops"
    if status != "ok":
        problems += 1
    invert = (entry["length"] + inverters) % 2
    expected.append(invert << 16 | entry["length"])
    print(f"{chain:>5} {entry['clock']:>5} {entry['length']:>6} {len(traced):>6} {inverters:>9} {invert:>6}  {status}")

with open(args.expected, "w") as out:
    out.write("".join(f"{word:05x}\n" for word in expected))

if problems:
    print(f"{problems} chains disagree between the netlist and the chain list")
    sys.exit(1)

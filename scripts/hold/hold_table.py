#!/usr/bin/env python3
"""Hold slack of the worst endpoints at each stage, as an RST table.

Usage: hold_table.py COUNT LABEL=FILE.tsv ... ; the last file sets the endpoints and their order.
Each file is written by hold_stages.tcl.
"""
import csv
import sys

count = int(sys.argv[1])
columns = [argument.split("=", 1) for argument in sys.argv[2:]]
tables = []
for label, path in columns:
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))[1:]
    tables.append((label, {row[0]: float(row[1]) for row in rows}, [row[0] for row in rows]))

order = sorted(tables[-1][1], key=tables[-1][1].get)[:count]
missing = [(label, end) for label, slacks, _ in tables for end in order if end not in slacks]
if missing:
    sys.exit(f"no slack for {missing[0][1]} in {missing[0][0]}")

header = ["Endpoint (FF, ps)"] + [label for label, _, _ in tables]
body = [[end.replace("$", "\\$")] + [f"{slacks[end]:.2f}" for _, slacks, _ in tables] for end in order]
widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
print(rule)
for row in body:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
print(rule)

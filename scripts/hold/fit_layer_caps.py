#!/usr/bin/env python3
"""Fit wire capacitance per routing layer to the extraction of a routed database.

Usage: fit_layer_caps.py CAPS.tsv LENGTHS.txt

CAPS.tsv comes from net_caps.tcl on the final database with its SPEF, LENGTHS.txt from
report_wire_length -detailed_route -verbose -file on the same nets. Prints set_layer_rc lines.
"""
import csv
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

caps = {}
with open(sys.argv[1]) as handle:
    for row in csv.reader(handle, delimiter="\t"):
        caps[row[0].replace("\\", "")] = float(row[3])

names, lengths, measured = [], [], []
with open(sys.argv[2]) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0] != "drt:" or fields[1] not in caps:
            continue
        by_layer = [float(value) for value in fields[6:12]]
        if sum(by_layer) < 1.0:
            continue
        names.append(fields[1])
        lengths.append(by_layer)
        measured.append(caps[fields[1]])
if len(names) < 200:
    sys.exit(f"only {len(names)} nets matched; the fit needs at least 200")

lengths = np.array(lengths)
measured = np.array(measured)
fit = np.linalg.lstsq(lengths, measured, rcond=None)[0]
share = lengths.sum(axis=0) / lengths.sum()

print(f"# {len(names)} nets, length share " + " ".join(f"{layer} {s:.2f}" for layer, s in zip(LAYERS, share)))
for layer, value, part in zip(LAYERS, fit, share):
    if part < 0.02 or value <= 0:
        print(f"# {layer}: too little wire to fit ({part:.3f} of the length), left at the platform's value")
        continue
    print(f"set_layer_rc -layer {layer} -capacitance {value:.4f}")

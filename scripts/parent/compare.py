#!/usr/bin/env python3
"""Worst slacks of the unit alone and inside the parent stand-in, and hold lost per endpoint.

Fails when the parent reads a negative slack, or when some endpoint loses more hold in the
parent than the hold ECO's margin covers.
"""

import argparse
import pathlib
import sys

CONTEXTS = ("alone", "parent", "weak")
LABELS = {"alone": "unit alone", "parent": "parent", "weak": "parent, weak leaf"}


def read_summary(folder, tag, mode, corner):
    path = folder / f"{tag}_{mode}_{corner}.log"
    rows = {}
    for line in path.read_text().splitlines():
        if not line.startswith("PARENT "):
            continue
        _, _, line_mode, line_corner, check, scope, slack, _ = line.split(" ", 7)
        if (line_mode, line_corner) != (mode, corner):
            sys.exit(f"{path}: {line_mode} {line_corner} where {mode} {corner} was expected")
        rows[(check, scope)] = float(slack)
    if len(rows) != 4:
        sys.exit(f"{path}: {len(rows)} of 4 summary lines")
    return rows


def read_ends(folder, tag, mode, corner):
    path = folder / f"{tag}_{mode}_{corner}.tsv"
    ends = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        ends[fields[0]] = float(fields[1])
    if not ends:
        sys.exit(f"{path}: no endpoints")
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--margin", type=float, required=True, help="hold ECO margin (ps)")
    args = parser.parse_args()

    failures = []
    print(f"{'mode':6} {'corner':6} {'check':5} {'scope':8} " + " ".join(f"{LABELS[c]:>18}" for c in CONTEXTS))
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            summaries = {tag: read_summary(args.folder, tag, mode, corner) for tag in CONTEXTS}
            for check in ("setup", "hold"):
                for scope in ("all", "internal"):
                    values = [summaries[tag][(check, scope)] for tag in CONTEXTS]
                    print(f"{mode:6} {corner:6} {check:5} {scope:8} " + " ".join(f"{v:18.2f}" for v in values))
                    for tag, value in zip(CONTEXTS[1:], values[1:]):
                        if value < 0:
                            failures.append(f"{mode} {corner} {check} {scope}: {LABELS[tag]} reads {value:.2f} ps")

    # Hold lost per endpoint, against the unit alone
    print()
    print(f"{'mode':6} {'corner':6} {'context':18} {'ends':>6} {'worst loss':>11} {'losing > 1 ps':>14}  worst endpoint")
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            alone = read_ends(args.folder, "alone", mode, corner)
            for tag in CONTEXTS[1:]:
                inside = read_ends(args.folder, tag, mode, corner)
                losses = {end: alone[end] - slack for end, slack in inside.items() if end in alone}
                # An endpoint within 30 ps in the parent only lost at least its distance to 30 ps
                for end, slack in inside.items():
                    if end not in alone:
                        losses[end] = max(0.0, 30.0 - slack) if slack < 30.0 else 0.0
                worst_end = max(losses, key=losses.get)
                worst = losses[worst_end]
                losing = sum(1 for loss in losses.values() if loss > 1.0)
                print(f"{mode:6} {corner:6} {LABELS[tag]:18} {len(inside):6} {worst:11.2f} {losing:14}  {worst_end}")
                for end, loss in losses.items():
                    if loss > args.margin and inside[end] < args.margin:
                        failures.append(f"{mode} {corner} {LABELS[tag]}: {end} loses {loss:.2f} ps of hold, "
                                        f"more than the ECO margin of {args.margin} ps")

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"PARENT TIMING {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

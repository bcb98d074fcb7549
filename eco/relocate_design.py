#!/usr/bin/env python3
"""Points a patched copy's design description at the copy's own sources."""

import json
import sys

path, rtl_root, root = sys.argv[1], sys.argv[2].rstrip("/"), sys.argv[3].rstrip("/")
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    return "%s/%s" % (root, name)


def patched(name):
    return "%s/%s" % (rtl_root, name[len("rtl/"):])


design["files"] = [patched(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench["inc"]]
bench["data"] = [moved(name) for name in bench["data"]]

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

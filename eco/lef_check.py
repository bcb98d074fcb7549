#!/usr/bin/env python3
"""Fails unless two macro abstracts differ in their header comment alone."""

import difflib
import sys

release_path, revision_path = sys.argv[1], sys.argv[2]
with open(release_path) as handle:
    release = handle.read().splitlines()
with open(revision_path) as handle:
    revision = handle.read().splitlines()

for name, lines in ((release_path, release), (revision_path, revision)):
    if not lines or not lines[0].startswith("#"):
        sys.exit("LEF CHECK FAIL: %s has no header comment" % name)

body_release, body_revision = release[1:], revision[1:]
if body_release != body_revision:
    diff = list(difflib.unified_diff(body_release, body_revision, release_path, revision_path, lineterm="", n=0))
    print("\n".join(diff[:40]))
    removed = sum(1 for line in diff if line[:1] == "-" and not line.startswith("---"))
    added = sum(1 for line in diff if line[:1] == "+" and not line.startswith("+++"))
    sys.exit("LEF CHECK FAIL: %d lines of the release's abstract removed and %d added below the header"
             % (removed, added))

pins = sum(1 for line in body_release if line.strip().startswith("PIN "))
print("LEF CHECK PASS: %s equals %s below the header (%d lines, %d pins)"
      % (revision_path, release_path, len(body_release), pins))

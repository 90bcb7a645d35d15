#!/usr/bin/env python3
"""Copies a DEF with the last routing path of one net taken out, for the bad case of the wiring check."""

import sys

source, target, net = sys.argv[1:4]
lines = open(source).read().split("\n")
start = next(i for i, line in enumerate(lines) if line.startswith(f"    - {net} "))
end = start
while not lines[end].rstrip().endswith(";"):
    end += 1
if not lines[end].lstrip().startswith("NEW ") or not lines[end - 1].lstrip().startswith(("NEW ", "+ ROUTED ")):
    sys.exit(f"def_path_removed: net {net} has no path to take out")
removed = lines[end].strip()
lines[end - 1] += " ;"
del lines[end]
open(target, "w").write("\n".join(lines))
print(f"def_path_removed: {net} loses {removed}")

#!/usr/bin/env python3
import re
import sys

# A copy of a DEF with the first placed standard cell one site to the east.
source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"^(    - \S+ \S+ [^\n;]*?\+ PLACED \( )(-?\d+) (-?\d+) \)", text, re.M)
if not match:
    sys.exit("def_cell_moved: no placed cell")
moved = text[:match.start(2)] + str(int(match.group(2)) + 54) + text[match.end(2):]
open(target, "w").write(moved)
print(f"def_cell_moved: {match.group(0).split()[1]} moved by one site")

#!/usr/bin/env python3
import re
import sys
from collections import Counter

# FAMILIES
# The cluster's kinds and the netlist's cells that each stands for in a fix.
FAMILIES = [
    ("inv", r"INV"),
    ("buf", r"BUF"),
    ("nand2", r"NAND2"),
    ("nor2", r"NOR2"),
    ("and2", r"AND2"),
    ("or2", r"OR2"),
    ("aoi22", r"(AOI|AO)\d+"),
    ("oai22", r"(OAI|OA)\d+"),
    ("xor2", r"X(N)?OR2"),
    ("wider gates", r"(NAND|NOR|AND|OR)[3-5]|MAJ|FA|HA"),
]
SKIPPED = r"(DFF|SDF|TIE|FILLER|DECAP|TAPCELL|ICG|fakeregfile)"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spare_mix.py NETLIST")
    counts = Counter()
    other = Counter()
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = re.match(r"\s*([A-Za-z0-9]+)_ASAP7_75t_[A-Z]+\s", line) or re.match(r"\s*(fakeregfile\w*)\s", line)
            if not match or re.match(SKIPPED, match.group(1)):
                continue
            cell = match.group(1)
            family = next((name for name, pattern in FAMILIES if re.match(pattern + r"(x|$)", cell)), None)
            if family is None:
                other[cell] += 1
            counts[family or "other"] += 1
    total = sum(counts.values())
    if total == 0:
        print("spare_mix: no logic cell in the netlist")
        return 1
    print(f"spare_mix: {total} logic cells in {sys.argv[1]}")
    for name, _ in FAMILIES + [("other", "")]:
        print(f"  {name:12s} {counts[name]:6d}  {100.0 * counts[name] / total:5.1f} %")
    if other:
        print("  other cells: " + ", ".join(f"{cell} {count}" for cell, count in other.most_common(8)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

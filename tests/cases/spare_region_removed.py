#!/usr/bin/env python3
import argparse
import re
import sys

# Copies a DEF without the spare cells whose origin lies in a box, and without their net pins.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="um")
args = parser.parse_args()
x0, y0, x1, y1 = args.box

text = open(args.source).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
nets = re.search(r"^NETS \d+ ;\n.*?^END NETS", text, re.M | re.S)
if not units or not section or not nets:
    sys.exit(f"spare_region_removed: no UNITS, COMPONENTS or NETS in {args.source}")
scale = float(units.group(1))

# COMPONENTS
removed = set()
kept = []
for item in re.findall(r"\s*- .*?;\n", section.group(2), re.S):
    match = re.match(r"\s*- (spare_\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", item, re.S)
    if match and x0 <= int(match.group(2)) / scale <= x1 and y0 <= int(match.group(3)) / scale <= y1:
        removed.add(match.group(1))
    else:
        kept.append(item)
if not removed:
    sys.exit(f"spare_region_removed: no spare cell in the box {args.box}")
if len(removed) + len(kept) != int(section.group(1)):
    sys.exit(f"spare_region_removed: read {len(removed) + len(kept)} of {section.group(1)} components")
components = f"COMPONENTS {len(kept)} ;\n" + "".join(kept) + "END COMPONENTS"

# NETS
pins = 0


def drop(match):
    global pins
    if match.group(1) in removed:
        pins += 1
        return ""
    return match.group(0)


net_text = re.sub(r"\( (spare_\S+) \S+ \) ?", drop, nets.group(0))
text = text[:section.start()] + components + text[section.end():nets.start()] + net_text + text[nets.end():]
open(args.target, "w").write(text)
print(f"spare_region_removed: {len(removed)} spare cells and {pins} of their net pins removed")

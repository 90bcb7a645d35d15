#!/usr/bin/env python3
"""Layout picture of an ECO: every cell of the new layout in grey, the macros outlined, the cells that the
ECO added in red and the places of the cells that it removed in blue."""

import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    cells = {}
    die = None
    units = 1000
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units)
    if die is None or not cells:
        raise SystemExit(f"eco_picture: no die area or no placed components in {path}")
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--macro", default="fakeregfile_64x64")
    parser.add_argument("--macro-size", type=float, nargs=2, default=(8.36, 28.0))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, start = read_def(args.start)
    _, final = read_def(args.final)
    logic = {name: cell for name, cell in final.items() if not PHYSICAL.match(cell[0])}
    added = [cell for name, cell in logic.items() if name not in start]
    removed = [cell for name, cell in start.items() if name not in final and not PHYSICAL.match(cell[0])]
    moved = [name for name, cell in logic.items() if name in start and start[name][1:] != cell[1:]]

    width, height = die[2] - die[0], die[3] - die[1]
    figure, axes = plt.subplots(figsize=(12, 12 * height / width + 0.6), dpi=100)
    axes.scatter([c[1] for c in logic.values()], [c[2] for c in logic.values()], s=0.2, c="0.8", linewidths=0)
    for master, x, y in logic.values():
        if master == args.macro:
            axes.add_patch(Rectangle((x, y), *args.macro_size, fill=False, edgecolor="0.3", linewidth=0.8))
    axes.scatter([c[1] for c in removed], [c[2] for c in removed], s=30, marker="x", c="tab:blue",
                 label=f"removed ({len(removed)})")
    axes.scatter([c[1] for c in added], [c[2] for c in added], s=14, c="tab:red", label=f"added ({len(added)})")
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_aspect("equal")
    axes.set_xlabel("um")
    axes.legend(loc="upper right", fontsize=9)
    axes.set_title(f"ECO cells on the routed layout, {len(moved)} start cells moved", fontsize=10)
    figure.tight_layout()
    figure.savefig(args.output)
    print(f"eco_picture: {len(added)} added, {len(removed)} removed, {len(moved)} moved")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Picture of a metal-only change: the cells of the layout in grey, the spares that it used in red, and the
wiring that it added and removed, each net against the start layout."""

import argparse
import os
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco", "metal"))
import wires  # noqa: E402

COLOURS = {"M1": "#7f7f7f", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#ff7f0e"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--window", nargs=4, type=float, help="x0 y0 x1 y1 in um; default the changed area")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start = wires.Def(args.start)
    final = wires.Def(args.final)
    widths, vias = wires.read_tech(args.tech_lef)
    wires.read_def_vias("\n".join(final.lines), vias)
    macros = wires.read_macro_pins(args.cell_lef)
    components = final.components()

    # CHANGED WIRING
    added = []
    removed = []
    used = set()
    added_paths = removed_paths = 0
    for name, net in final.nets.items():
        old = start.nets.get(name)
        old_paths = set(old.routing) if old else set()
        new_paths = set(net.routing)
        if old and old.connections == net.connections and old_paths == new_paths:
            continue
        if not name.endswith("_tie"):
            used |= {inst for inst, pin in net.connections if inst.startswith("spare_")}
        added_paths += len(new_paths - old_paths)
        removed_paths += len(old_paths - new_paths)
        added += [rect for path in new_paths - old_paths for rect in wires.Element(path).rects(widths, vias)]
        removed += [rect for path in old_paths - new_paths for rect in wires.Element(path).rects(widths, vias)]
    if not added and not removed:
        sys.exit("metal_picture: the two layouts have the same wiring")
    boxes = [box for layer, box in added + removed]
    if args.window:
        window = [value * 1000 for value in args.window]
    else:
        window = [min(b[0] for b in boxes) - 3000, min(b[1] for b in boxes) - 3000,
                  max(b[2] for b in boxes) + 3000, max(b[3] for b in boxes) + 3000]

    # DRAWING
    figure, axes = plt.subplots(figsize=(10, 10 * (window[3] - window[1]) / (window[2] - window[0])), dpi=110)
    for name, (master, x, y, orient) in components.items():
        if not (window[0] - 5000 <= x <= window[2] and window[1] - 5000 <= y <= window[3]):
            continue
        width, height = macros[master]["size"] if master in macros else (0, 0)
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or not width:
            continue
        colour = "#d62728" if name in used else "#d9d9d9"
        axes.add_patch(Rectangle((x / 1000, y / 1000), width / 1000, height / 1000, facecolor=colour,
                                 edgecolor="none", alpha=0.9 if name in used else 0.6))
    for layer, box in removed:
        if layer in COLOURS:
            axes.add_patch(Rectangle((box[0] / 1000, box[1] / 1000), (box[2] - box[0]) / 1000,
                                     (box[3] - box[1]) / 1000, facecolor="none", edgecolor="#9467bd", linewidth=0.6,
                                     linestyle=":"))
    for layer, box in added:
        if layer in COLOURS:
            axes.add_patch(Rectangle((box[0] / 1000, box[1] / 1000), max(box[2] - box[0], 30) / 1000,
                                     max(box[3] - box[1], 30) / 1000, facecolor=COLOURS[layer], edgecolor="none"))
    axes.set_xlim(window[0] / 1000, window[2] / 1000)
    axes.set_ylim(window[1] / 1000, window[3] / 1000)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    handles = [Rectangle((0, 0), 1, 1, facecolor=colour) for colour in COLOURS.values()]
    handles += [Rectangle((0, 0), 1, 1, facecolor="#d62728"),
                Rectangle((0, 0), 1, 1, facecolor="none", edgecolor="#9467bd", linestyle=":")]
    axes.legend(handles, [f"added {layer}" for layer in COLOURS] + ["spare used", "removed wiring"],
                loc="upper right", fontsize=7)
    axes.set_title(f"{len(used)} spares used, {added_paths} wire and via paths added, {removed_paths} removed")
    figure.tight_layout()
    figure.savefig(args.output)
    print(f"metal_picture: {len(used)} spares, {added_paths} paths added, {removed_paths} removed, {args.output}")


if __name__ == "__main__":
    main()

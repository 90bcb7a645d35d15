#!/usr/bin/python3
import argparse
import csv
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.patches import Rectangle


def fail(message):
    print(f"ir_map: FAIL, {message}")
    sys.exit(1)


def read_voltages(path, level):
    points = []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != 6:
            fail(f"{path} has no voltage header")
        for number, row in enumerate(rows, start=2):
            try:
                points.append((float(row[3]), float(row[4]), abs(level - float(row[5]))))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot parse {row}")
    if not points:
        fail(f"{path} holds no voltage")
    return np.array(points)


def read_layout(def_path, sram_master, sram_size):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{def_path} has no units or die area")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    macros = []
    pattern = rf"- \S+ {re.escape(sram_master)} .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, text):
        x, y = int(match.group(1)) / scale, int(match.group(2)) / scale
        width, height = sram_size if match.group(3) in ("N", "S", "FN", "FS") else sram_size[::-1]
        macros.append((x, y, width, height))
    if not macros:
        fail(f"{def_path} places no {sram_master}")
    return die_box, macros


def read_sram_size(lef_path):
    match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef_path).read())
    if not match:
        fail(f"{lef_path} has no SIZE")
    return float(match.group(1)), float(match.group(2))


def read_bumps(path):
    with open(path) as handle:
        return [(row["net"], float(row["x_um"]), float(row["y_um"]), float(row["landing_um"]))
                for row in csv.DictReader(handle)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram-master", default="fakeregfile_64x64")
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--case", default="b")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--bin", type=float, default=1.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    report = open(args.report).read()
    power = re.search(rf"^case {args.case}: ([\d.]+) mW over \d+ instances, of which (\d+) SRAMs ([\d.]+) mW",
                      report, re.M)
    scale = re.search(r"times ([\d.]+)", report)
    if not power or not scale:
        fail(f"{args.report} has no power line of case {args.case}")

    die_box, macros = read_layout(args.def_path, args.sram_master, read_sram_size(args.sram_lef))
    bumps = read_bumps(args.bumps)
    rails = [("VDD", read_voltages(args.vdd, args.supply)), ("VSS", read_voltages(args.vss, 0.0))]
    top = max(points[:, 2].max() for _, points in rails) * 1e3
    x_edges = np.arange(die_box[0], die_box[2] + args.bin, args.bin)
    y_edges = np.arange(die_box[1], die_box[3] + args.bin, args.bin)

    figure, axes = plt.subplots(2, 1, figsize=(10, 10.5))
    for axis, (net, points) in zip(axes, rails):
        # Each bin shows the largest drop of the cell pins inside it.
        columns = np.clip(np.digitize(points[:, 0], x_edges) - 1, 0, len(x_edges) - 2)
        rows = np.clip(np.digitize(points[:, 1], y_edges) - 1, 0, len(y_edges) - 2)
        grid = np.full((len(y_edges) - 1, len(x_edges) - 1), np.nan)
        for row, column, drop in zip(rows, columns, points[:, 2] * 1e3):
            if np.isnan(grid[row, column]) or drop > grid[row, column]:
                grid[row, column] = drop
        image = axis.imshow(grid, origin="lower", extent=(x_edges[0], x_edges[-1], y_edges[0], y_edges[-1]),
                            cmap="inferno", vmin=0.0, vmax=top, interpolation="nearest")
        axis.add_patch(Rectangle((die_box[0], die_box[1]), die_box[2] - die_box[0], die_box[3] - die_box[1],
                                 fill=False, edgecolor="black", linewidth=1.5))
        # An SRAM is drawn in the colour of the largest drop at its own pins.
        for x, y, width, height in macros:
            inside = points[(points[:, 0] >= x) & (points[:, 0] <= x + width)
                            & (points[:, 1] >= y) & (points[:, 1] <= y + height), 2]
            colour = image.cmap(image.norm(inside.max() * 1e3)) if len(inside) else "white"
            axis.add_patch(Rectangle((x, y), width, height, facecolor=colour, edgecolor="cyan", linewidth=1.0))
        for bump_net, x, y, size in bumps:
            style = "-" if bump_net == net else ":"
            axis.add_patch(Rectangle((x - size / 2, y - size / 2), size, size, fill=False, edgecolor="lime",
                                     linestyle=style, linewidth=1.0))
            axis.text(x, y, bump_net, color="lime", ha="center", va="center", fontsize=8)
        worst = points[np.argmax(points[:, 2])]
        axis.plot(worst[0], worst[1], marker="x", color="red", markersize=12, markeredgewidth=2.5)
        percent = 100.0 * worst[2] / args.supply
        axis.annotate(f"worst {worst[2] * 1e3:.1f} mV ({percent:.2f} %)\nat ({worst[0]:.1f}, {worst[1]:.1f}) um",
                      (worst[0], worst[1]), xytext=(12 if worst[0] < die_box[2] / 2 else -150, -36),
                      textcoords="offset points", color="red", fontsize=9,
                      bbox=dict(facecolor="white", alpha=0.8, edgecolor="none"))
        axis.set_title(f"{net} static drop, the block's share of the limit {args.limit_pct:.2f} % "
                       f"({args.limit_pct * args.supply * 10:.1f} mV)")
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
        axis.set_xlim(die_box[0] - 2, die_box[2] + 2)
        axis.set_ylim(die_box[1] - 2, die_box[3] + 2)
        axis.set_aspect("equal")
        bar = figure.colorbar(image, ax=axis, fraction=0.025, pad=0.02)
        bar.set_label("drop (mV)")
    figure.suptitle(f"Static IR drop at {scale.group(1)} times the peak workload's power, {power.group(1)} mW, "
                    f"with each of the {power.group(2)} SRAMs at "
                    f"{float(power.group(3)) / int(power.group(2)) / float(scale.group(1)):.2f} mW before scaling "
                    f"(case {args.case}).\nAn estimate, because the SRAM model is typical only. "
                    "Solid green squares are the rail's own bump landings.", fontsize=10)
    figure.tight_layout()
    figure.savefig(args.output, dpi=90)
    print(f"ir_map: wrote {args.output}")


if __name__ == "__main__":
    main()

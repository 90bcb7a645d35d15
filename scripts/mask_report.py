#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

DEFAULT_MASKS = ["M1", "M2", "M3", "M4", "V1", "V2", "V3"]
TILE_UM = 25.0
THREADS = 4


class InputError(Exception):
    pass


# INPUTS
def layer_properties(config_path):
    result = subprocess.run(["tclsh"], input=f"source {config_path}\nputs [set layer_tech]\n",
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"{config_path}: {result.stderr.strip()}")
    path = os.path.splitext(result.stdout.strip())[0] + ".lyp"
    if not os.path.exists(path):
        raise InputError(f"{path}: no layer properties beside the technology file")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        words = (entry.findtext("name") or "").replace("/", " ").split()
        if "@" not in source or len(words) < 4:
            continue
        layer, datatype = (int(value) for value in source.split("@")[0].split("/"))
        names[(layer, datatype)] = (words[2], " ".join(words[3:]))
    if not names:
        raise InputError(f"{path}: no named layer")
    return names


def read_gds(path):
    if not os.path.exists(path):
        raise InputError(f"{path}: no such GDS")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def texts(top, index):
    found = Counter()
    if index is None:
        return found
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        found[(text.string, text.x, text.y)] += 1
    return found


# COMPARISON
# Both layouts are flattened tile by tile, and a tile is split into added and removed shapes only
# where the exclusive OR finds a difference. Pieces cut at tile borders are merged afterwards, so
# that the counts are of whole polygons.
def compare(old, new, specs):
    old_layout, old_top = old
    new_layout, new_top = new
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.tile_size(TILE_UM, TILE_UM)
    processor.dbu = new_layout.dbu
    processor.frame = old_top.dbbox() + new_top.dbbox()

    # A layer that only one file has is compared with an empty one.
    old_empty = old_layout.layer()
    new_empty = new_layout.layer()
    added = {}
    removed = {}
    script = []
    for number, spec in enumerate(specs):
        old_index = old_layout.find_layer(*spec)
        new_index = new_layout.find_layer(*spec)
        processor.input(f"old{number}", old_layout, old_top.cell_index(), old_empty if old_index is None else old_index)
        processor.input(f"new{number}", new_layout, new_top.cell_index(), new_empty if new_index is None else new_index)
        added[spec] = db.Region()
        removed[spec] = db.Region()
        processor.output(f"added{number}", added[spec])
        processor.output(f"removed{number}", removed[spec])
        script.append(f"var difference{number} = new{number} ^ old{number}; "
                      f"difference{number}.is_empty ? 0 : _output(added{number}, difference{number} & new{number}); "
                      f"difference{number}.is_empty ? 0 : _output(removed{number}, difference{number} & old{number})")
    processor.queue("; ".join(script))
    processor.execute("mask comparison")

    rows = []
    for spec in specs:
        old_index = old_layout.find_layer(*spec)
        new_index = new_layout.find_layer(*spec)
        row = {"spec": spec}
        for side, top, index in (("old", old_top, old_index), ("new", new_top, new_index)):
            row[side] = 0 if index is None else db.Region(top.begin_shapes_rec(index)).count()
        plus = added[spec].merged()
        minus = removed[spec].merged()
        row["added"] = (plus.count(), plus.area() * new_layout.dbu ** 2)
        row["removed"] = (minus.count(), minus.area() * new_layout.dbu ** 2)

        # Labels are texts, which the polygon comparison does not see.
        old_texts = texts(old_top, old_index)
        new_texts = texts(new_top, new_index)
        row["old"] += sum(old_texts.values())
        row["new"] += sum(new_texts.values())
        row["added"] = (row["added"][0] + sum((new_texts - old_texts).values()), row["added"][1])
        row["removed"] = (row["removed"][0] + sum((old_texts - new_texts).values()), row["removed"][1])
        rows.append(row)
    return rows


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Layers on which two GDS files differ")
    parser.add_argument("old_gds")
    parser.add_argument("new_gds")
    parser.add_argument("--may-differ", nargs="*", default=DEFAULT_MASKS, metavar="MASK",
                        help="mask names (every purpose of the mask) or layer/datatype pairs "
                             f"that may differ, default {' '.join(DEFAULT_MASKS)}")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        names = layer_properties(args.config)
        known = {mask for mask, _ in names.values()}
        unknown = [mask for mask in args.may_differ if mask not in known and "/" not in mask]
        if unknown:
            raise InputError(f"no layer named {', '.join(unknown)} in the layer properties")
        old = read_gds(args.old_gds)
        new = read_gds(args.new_gds)
        if old[0].dbu != new[0].dbu:
            raise InputError(f"database units differ: {old[0].dbu} and {new[0].dbu} um")
        if old[1].name != new[1].name:
            raise InputError(f"top cells differ: {old[1].name} and {new[1].name}")
        specs = sorted({(info.layer, info.datatype) for layout, _ in (old, new)
                        for info in (layout.get_info(index) for index in layout.layer_indexes())})
        rows = compare(old, new, specs)
    except (InputError, OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        message = f"mask_report: FAIL, cannot compare: {error}"
        print(message)
        if args.report:
            with open(args.report, "w") as out:
                out.write(message + "\n")
        return 2

    allowed = set(args.may_differ)
    lines = [f"Mask comparison of {args.new_gds} against {args.old_gds}",
             f"Layers that may differ: {' '.join(args.may_differ) or 'none'}", ""]
    lines.append(f"{'layer':8s} {'name':18s} {'old shapes':>10s} {'new shapes':>10s} {'added':>7s} {'um2':>10s} "
                 f"{'removed':>7s} {'um2':>10s}  result")
    differing = []
    failing = []
    for row in rows:
        spec = f"{row['spec'][0]}/{row['spec'][1]}"
        mask, purpose = names.get(row["spec"], (spec, ""))
        name = f"{mask} {purpose}".strip()
        differs = row["added"][0] > 0 or row["removed"][0] > 0
        may = mask in allowed or spec in allowed
        if differs:
            differing.append(name)
        if differs and not may:
            failing.append(name)
        result = "FAIL" if differs and not may else ("PASS, changed" if differs else "PASS")
        lines.append(f"{spec:8s} {name:18s} {row['old']:10d} {row['new']:10d} {row['added'][0]:7d} "
                     f"{row['added'][1]:10.4f} {row['removed'][0]:7d} {row['removed'][1]:10.4f}  {result}")
    lines.append("Added shapes are in the new GDS and not in the old one, removed shapes the reverse, each from "
                 "the flattened top cell and counted as merged polygons and labels.")
    lines.append("")
    lines.append(f"Layers compared: {len(rows)}, differing: {len(differing)}"
                 + (f" ({', '.join(differing)})" if differing else ""))
    if failing:
        lines.append(f"mask_report: FAIL, {len(failing)} layers differ that must not: {', '.join(failing)}")
    else:
        lines.append(f"mask_report: PASS, {len(differing)} of {len(rows)} layers differ, all of them allowed")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Wiring of a metal-only change against its start layout, net by net: a net whose connections are the
same keeps every path, a net that only gains connections keeps every path and adds branches, a net that
loses connections loses paths, and every path added or removed lies on the layers that the change may use."""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco", "metal"))
import wires  # noqa: E402


def kind_of(path):
    element = wires.Element(path)
    return element.via or element.layer


def path_layers(path):
    """Metal layers that a path draws on: its own, or the two that a via joins."""
    element = wires.Element(path)
    if not element.via:
        return {element.layer}
    name = element.via
    if name.upper().startswith("VIA"):
        low, high = [int(c) for c in name[3:5]]
    else:
        low, high = int(name.split("_")[0][-1]), int(name.split("_")[1][0])
    return {f"M{low}", f"M{high}"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4"],
                        help="metal layers that the change may use; vias between them are allowed")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = wires.Def(args.start)
    final = wires.Def(args.final)
    allowed = set(args.layers)
    failures = []
    counts = Counter()
    added_layers = Counter()
    removed_layers = Counter()
    for name in sorted(set(start.nets) | set(final.nets)):
        old = start.nets.get(name)
        new = final.nets.get(name)
        if old is None:
            counts["new nets"] += 1
            lost, gained = set(), set(new.connections)
            old_paths, new_paths = set(), set(new.routing)
        elif new is None:
            failures.append(f"net {name} is gone")
            continue
        else:
            lost = set(old.connections) - set(new.connections)
            gained = set(new.connections) - set(old.connections)
            old_paths, new_paths = set(old.routing), set(new.routing)
        removed = old_paths - new_paths
        added = new_paths - old_paths
        if not removed and not added and not lost and not gained:
            continue
        counts["nets changed"] += 1
        if removed and not lost:
            failures.append(f"net {name} lost {len(removed)} paths but no connection")
        if added and not (gained or lost):
            failures.append(f"net {name} gained {len(added)} paths but no connection")
        for path in removed | added:
            outside = path_layers(path) - allowed
            if outside:
                failures.append(f"net {name}: {'removed' if path in removed else 'added'} path on "
                                f"{' '.join(sorted(outside))}: {path}")
        for path in removed:
            removed_layers[kind_of(path)] += 1
        for path in added:
            added_layers[kind_of(path)] += 1
        if lost:
            counts["nets that lost connections"] += 1
        if gained and old is not None and old.routing and not lost:
            counts["nets that kept their routing and gained branches"] += 1
    with open(args.report, "w") as report:
        for key, value in sorted(counts.items()):
            print(f"{key}: {value}", file=report)
        for key, value in sorted(added_layers.items()):
            print(f"added {key}: {value}", file=report)
        for key, value in sorted(removed_layers.items()):
            print(f"removed {key}: {value}", file=report)
        for failure in failures:
            print(f"FAIL {failure}", file=report)
        print(f"metal_wiring: {'FAIL' if failures else 'PASS'}, {counts['nets changed']} nets changed, "
              f"layers allowed {' '.join(args.layers)}", file=report)
    print(open(args.report).read(), end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

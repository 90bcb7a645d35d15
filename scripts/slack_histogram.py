#!/usr/bin/env python3
"""Endpoint setup slack at SS of several layouts, side by side, from endpoint slack tables."""
import argparse
import math
import sys

EDGES = [0, 20, 40, 60, 70, 80, 90, 100, 125, 150, 200, 300, 500]


def read_table(path):
    slacks = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "slack_ps"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            slacks.append(float(fields[1]))
    if not slacks:
        raise ValueError(f"{path}: no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="LABEL=final_slack.tsv")
    parser.add_argument("--output")
    args = parser.parse_args()

    columns = []
    try:
        for item in args.tables:
            label, _, path = item.partition("=")
            if not path:
                raise ValueError(f"'{item}' is not LABEL=FILE")
            columns.append((label, read_table(path)))
    except (OSError, ValueError) as error:
        print(f"slack_histogram: FAIL, {error}")
        return 2

    bins = [(-math.inf, EDGES[0])] + list(zip(EDGES, EDGES[1:])) + [(EDGES[-1], math.inf)]
    lines = ["Endpoint setup slack at SS (ps), endpoints in each bin", ""]
    lines.append(f"{'slack ps':>14s}" + "".join(f"{label:>10s}" for label, _ in columns))
    for low, high in bins:
        name = f"< {high:g}" if low == -math.inf else (f">= {low:g}" if high == math.inf else f"{low:g} to {high:g}")
        counts = [sum(low <= slack < high for slack in slacks) for _, slacks in columns]
        lines.append(f"{name:>14s}" + "".join(f"{count:10d}" for count in counts))
    lines.append(f"{'endpoints':>14s}" + "".join(f"{len(slacks):10d}" for _, slacks in columns))
    lines.append(f"{'worst':>14s}" + "".join(f"{min(slacks):10.1f}" for _, slacks in columns))
    for rank in (10, 100):
        lines.append(f"{f'{rank}th worst':>14s}"
                     + "".join(f"{sorted(slacks)[rank - 1]:10.1f}" for _, slacks in columns))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as out:
            out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

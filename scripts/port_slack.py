#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

# INTERFACES
# Each is a port pattern and a direction. Inputs are judged where their paths
# start and outputs where they end.
INTERFACES = [
    ("NoC inputs", "noc_*", "input"),
    ("NoC outputs", "noc_*", "output"),
    ("issue bus outputs", "dp_*", "output"),
    ("DFI inputs", "dfi_*", "input"),
    ("DFI outputs", "dfi_*", "output"),
    ("AXI4-Lite inputs", "axil_*", "input"),
    ("AXI4-Lite outputs", "axil_*", "output"),
]


def fail(message):
    print(f"port_slack: FAIL, {message}")
    sys.exit(1)


# SIGN-OFF TABLES
def read_table(path):
    if not os.path.exists(path):
        fail(f"no table {path}")
    ports = {}
    worst = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "port" and len(fields) >= 3:
            ports[fields[1]] = fields[2]
        elif fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{path}: cannot read '{line.strip()}'")
            kind, value, end, start = fields[2].split()[-1], float(fields[4]), fields[5], fields[6]
            for pin, side in ((start, "input"), (end, "output")):
                key = (kind, pin, side)
                if key not in worst or value < worst[key][0]:
                    worst[key] = (value, start, end)
    if not ports:
        fail(f"{path}: no port rows")
    return ports, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", help="output folder of a sign-off run with timing")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    print(f"{'interface':<20} {'setup SS':>10} {'hold SS':>10} {'setup FF':>10} {'hold FF':>10}  worst setup path at SS")
    for name, pattern, direction in INTERFACES:
        row = []
        path_text = ""
        for corner in ("SS", "FF"):
            ports, worst = read_table(os.path.join(args.signoff_out, "timing", args.mode, corner, "sta.tsv"))
            members = [port for port, kind in ports.items() if kind == direction and fnmatch.fnmatch(port, pattern)]
            if not members:
                fail(f"no {direction} port matches {pattern}")
            for kind in ("setup", "hold"):
                found = [worst[(kind, port, direction)] for port in members if (kind, port, direction) in worst]
                if not found:
                    row.append(None)
                    continue
                best = min(found)
                row.append(best[0])
                if corner == "SS" and kind == "setup":
                    path_text = f"{best[1]} -> {best[2]}"
        cells = " ".join(f"{value * 1000:>8.1f}ps" if value is not None else f"{'none':>10}" for value in row)
        print(f"{name:<20} {cells}  {path_text}")
        if row[0] is None:
            fail(f"{name} has no setup path at SS")


if __name__ == "__main__":
    main()

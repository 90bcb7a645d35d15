#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import power_breakdown as breakdown  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Copy of a sign-off power run with one unit's activity dropped.")
    parser.add_argument("source", help="sign-off output folder")
    parser.add_argument("target", help="folder to write, emptied first")
    parser.add_argument("--registers", required=True, help="clock-only flop power of the source run")
    parser.add_argument("--unit", default="u_refresh")
    args = parser.parse_args()

    run = breakdown.Run("source", args.source, args.registers)
    dropped = {(instance, pin) for instance, parts in run.share.items() if parts == ((args.unit, 1.0),)
               for pin in run.netlist.pins[instance]}
    if not dropped:
        sys.exit(f"no pin belongs to {args.unit} alone")

    shutil.rmtree(args.target, ignore_errors=True)
    for folder in ("power", "activity", "layout", "parasitics"):
        os.makedirs(os.path.join(args.target, folder))

    # Large inputs that the case leaves as they are
    for name in ("report.json", "power/power.tcl", "power/instances.tsv", "power/ports.sdc", "layout/final.v",
                 "parasitics/TT.spef"):
        os.symlink(os.path.abspath(os.path.join(args.source, name)), os.path.join(args.target, name))

    # The unit's pins lose their activity, and the sign-off would then list them as unannotated.
    kept = 0
    pattern = re.compile(r'^set "::so::activity\((.*)\)" ')
    with open(os.path.join(args.source, "activity", "activity.tcl")) as source, \
            open(os.path.join(args.target, "activity", "activity.tcl"), "w") as target:
        for line in source:
            match = pattern.match(line)
            if match and breakdown.split_pin(match.group(1)) in dropped:
                continue
            kept += 1
            target.write(line)
    shutil.copy(os.path.join(args.source, "power", "unannotated.txt"),
                os.path.join(args.target, "power", "unannotated.txt"))
    with open(os.path.join(args.target, "power", "unannotated.txt"), "a") as target:
        for instance, pin in sorted(dropped):
            target.write(f"{instance}/{pin}\n")
    print(f"{len(dropped)} pins of {args.unit} dropped, {kept} activity lines kept in {args.target}")


if __name__ == "__main__":
    main()

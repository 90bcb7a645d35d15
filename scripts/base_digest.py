#!/usr/bin/env python3
import argparse
import csv
import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(items, what):
    result = {}
    for item in items:
        name, _, value = item.partition("=")
        if not name or not value:
            sys.exit(f"base_digest: cannot read the {what} '{item}'")
        result[name] = value
    return result


def main():
    parser = argparse.ArgumentParser(description="Digests of a tape-out base, written or compared with a rebuild")
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("pin", help="the digest file")
    parser.add_argument("--file", action="append", default=[], help="NAME=PATH of a layout file")
    parser.add_argument("--tool", action="append", default=[], help="STEP=VERSION of a tool that built the files")
    args = parser.parse_args()
    files = pairs(args.file, "file")
    tools = pairs(args.tool, "tool")
    if not files:
        sys.exit("base_digest: no file given")

    # DIGESTS
    digests = {}
    for name, path in files.items():
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            print(f"base_digest: FAIL, {name} ({path}) is missing or empty")
            return 1
        digests[name] = (sha256(path), Path(path).stat().st_size)

    if args.mode == "write":
        with open(args.pin, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["kind", "name", "value", "bytes"])
            writer.writerow(["note", "generator", "written by scripts/base_digest.py; do not edit", ""])
            for name, (digest, size) in digests.items():
                writer.writerow(["file", name, digest, size])
            for step, version in tools.items():
                writer.writerow(["tool", step, version, ""])
        print(f"base_digest: {len(digests)} files and {len(tools)} tools written to {args.pin}")
        return 0

    # COMPARISON
    if not Path(args.pin).is_file():
        print(f"base_digest: FAIL, no digest file {args.pin}")
        return 1
    pinned_files = {}
    pinned_tools = {}
    with open(args.pin, newline="") as handle:
        for row in csv.DictReader(handle):
            if row.get("kind") == "file":
                pinned_files[row["name"]] = row["value"]
            elif row.get("kind") == "tool":
                pinned_tools[row["name"]] = row["value"]
            elif row.get("kind") == "note":
                continue
            else:
                print(f"base_digest: FAIL, unreadable row {row} in {args.pin}")
                return 1
    failures = []
    for name, digest in pinned_files.items():
        if name not in digests:
            failures.append(f"{name} is pinned but was not given")
        elif digests[name][0] != digest:
            failures.append(f"{name} differs: rebuild {digests[name][0][:16]}, pinned {digest[:16]}")
        else:
            print(f"base_digest: {name} matches {digest[:16]}")
    for name in digests:
        if name not in pinned_files:
            failures.append(f"{name} is not pinned")
    for step, version in pinned_tools.items():
        built = tools.get(step, "not given")
        note = "same" if built == version else f"rebuilt with {built}"
        print(f"base_digest: {step} pinned {version}, {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"base_digest: {'FAIL' if failures else 'PASS'}, {len(pinned_files)} files against {args.pin}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

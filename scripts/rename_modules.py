#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Copy SystemVerilog sources with a prefix on every module and package name that they declare.")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("sources", nargs="+", type=Path)
    args = parser.parse_args()

    texts = {source: source.read_text() for source in args.sources}
    declared = set()
    for text in texts.values():
        declared.update(re.findall(r"^\s*(?:module|package)\s+(?:automatic\s+|static\s+)?(\w+)", text, re.MULTILINE))
    if not declared:
        sys.exit("rename_modules: no module or package declared in the sources")

    # Whole words only, so that instance names such as u_msch_x keep their text.
    names = re.compile(r"\b(" + "|".join(sorted(declared, key=len, reverse=True)) + r")\b")
    args.output.mkdir(parents=True, exist_ok=True)
    for source, text in texts.items():
        (args.output / source.name).write_text(names.sub(lambda match: args.prefix + match.group(1), text))
    print(f"rename_modules: {len(declared)} names in {len(texts)} files")


if __name__ == "__main__":
    main()

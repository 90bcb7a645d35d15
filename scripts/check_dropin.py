#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"check_dropin: FAIL, {message}")
    sys.exit(1)


# DEF SECTIONS
def read_def(path, macro_names):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not die or not components or not pins:
        fail(f"{path}: no DIEAREA, COMPONENTS or PINS section")

    macros = {}
    for entry in components.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in macro_names:
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry)
        if not place:
            fail(f"{path}: macro {words[1]} is not placed")
        macros[words[1]] = (words[2],) + place.group(2, 3, 4)

    pin_places = {}
    for entry in pins.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = tuple(re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry))
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry)
        pin_places[words[1]] = (layers, place.group(2, 3, 4) if place else None)
    return die.group(1).split(), macros, pin_places


# COMPARE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final")
    parser.add_argument("--slot", required=True, help="DEF of the layout whose slot is taken")
    parser.add_argument("--macro", action="append", required=True)
    args = parser.parse_args()

    die, macros, pins = read_def(args.final, set(args.macro))
    slot_die, slot_macros, slot_pins = read_def(args.slot, set(args.macro))
    misses = []
    if die != slot_die:
        misses.append(f"die {' '.join(die)} against {' '.join(slot_die)}")
    if not slot_macros:
        fail(f"{args.slot}: no macro of {', '.join(args.macro)}")
    for name in sorted(set(macros) | set(slot_macros)):
        if macros.get(name) != slot_macros.get(name):
            misses.append(f"macro {name} at {macros.get(name)} against {slot_macros.get(name)}")
    if not slot_pins:
        fail(f"{args.slot}: no pins")
    for name in sorted(set(pins) | set(slot_pins)):
        if pins.get(name) != slot_pins.get(name):
            misses.append(f"pin {name} at {pins.get(name)} against {slot_pins.get(name)}")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"check_dropin: {len(slot_macros)} macros, {len(slot_pins)} pins and the die compared, {len(misses)} differ")
    if misses:
        fail(f"{len(misses)} differences from {args.slot}")
    print("check_dropin: pass")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Drop-in comparison of a layout with the one it replaces"""

import argparse
import fnmatch
import re
import sys


def read_def(path):
    """Die, pins and placed components of a DEF"""
    die = None
    statements = {"PINS": [], "COMPONENTS": []}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                die = tuple(int(word) for word in words if word.lstrip("-").isdigit())
            elif words[0] in statements and section is None:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section and words[0] == "-":
                current = words
            elif section and current is not None:
                current = current + words
            if section and current is not None and current[-1] == ";":
                statements[section].append(current)
                current = None

    pins = {}
    for words in statements["PINS"]:
        if "SPECIAL" in words:
            continue
        pin = {"direction": None, "shapes": [], "place": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                numbers = [value for value in words[index + 2:index + 10] if value.lstrip("-").isdigit()]
                pin["shapes"].append((words[index + 1], tuple(int(value) for value in numbers[:4])))
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        pins[words[1]] = pin
    components = {}
    for words in statements["COMPONENTS"]:
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        components[words[1]] = (words[2], place)
    if die is None or not pins or not components:
        raise SystemExit(f"FAIL read: {path} has no die, pins or components")
    return die, pins, components


def pin_order(pins):
    """Signal pins in order along each edge of the die"""
    order = {}
    for name, pin in pins.items():
        if pin["place"] is None:
            continue
        x, y, _ = pin["place"]
        order.setdefault(pin["shapes"][0][0] if pin["shapes"] else "", []).append((x, y, name))
    return {layer: [name for _, _, name in sorted(entries)] for layer, entries in order.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout of the revision")
    parser.add_argument("--base", required=True, help="layout that it replaces")
    parser.add_argument("--macros", nargs="+", required=True, help="master patterns of the placed blocks to compare")
    args = parser.parse_args()

    print(f"drop-in: {args.def_file} against {args.base}")
    die, pins, components = read_def(args.def_file)
    base_die, base_pins, base_components = read_def(args.base)
    results = []

    def check(passed, label, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {label}: {detail}")

    check(die == base_die, "outline", f"die {die} against {base_die}")

    missing = sorted(set(base_pins) - set(pins))
    extra = sorted(set(pins) - set(base_pins))
    check(not missing and not extra, "ports", f"{len(pins)} pins, missing {missing[:5]}, extra {extra[:5]}")
    moved = [name for name in base_pins if name in pins and
             (pins[name]["shapes"], pins[name]["place"], pins[name]["direction"]) !=
             (base_pins[name]["shapes"], base_pins[name]["place"], base_pins[name]["direction"])]
    check(not moved, "pin shapes", f"{len(base_pins) - len(moved)} of {len(base_pins)} equal, differing {moved[:5]}")
    check(pin_order(pins) == pin_order(base_pins), "pin order", "edge order of every signal pin")

    def blocks(table):
        return {name: value for name, value in table.items()
                if any(fnmatch.fnmatch(value[0], pattern) for pattern in args.macros)}
    placed = blocks(components)
    base_placed = blocks(base_components)
    differing = sorted(name for name in set(placed) | set(base_placed) if placed.get(name) != base_placed.get(name))
    check(bool(base_placed) and not differing, "block placement",
          f"{len(base_placed)} blocks ({' '.join(args.macros)}), differing {differing[:5]}")

    passed = all(results)
    print(f"drop-in: {'PASS' if passed else 'FAIL'}, {results.count(True)} of {len(results)} checks")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

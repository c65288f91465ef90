#!/usr/bin/env python3
"""Drop-in comparison of a block's timing view with the view it replaces"""

import argparse
import fnmatch
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def read_arcs(path, clocks):
    """Every table of the arcs related to the given clocks, as flat lists."""
    arcs = {}
    pin = related = kind = None
    with open(path) as view:
        text = view.read()
    for line_match in re.finditer(r"[^\n]*\n?", text):
        line = line_match.group(0).strip()
        found = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin, related, kind = found.group(1), None, None
            continue
        found = re.match(r'related_pin\s*:\s*"([^"]+)"', line)
        if found:
            related = found.group(1)
            continue
        found = re.match(r"timing_type\s*:\s*(\w+)", line)
        if found:
            kind = found.group(1)
            continue
        found = re.match(r"(" + "|".join(TABLES) + r")\b", line)
        if found and related in clocks:
            start = line_match.end()
            values = re.search(r"values\s*\((.*?)\)\s*;", text[start:start + 20000], re.S)
            if not values:
                sys.exit(f"FAIL {path}: no values for {found.group(1)} of {pin}")
            numbers = [float(value) for value in re.findall(r"[-\d.eE+]+", values.group(1).replace("\\", " "))]
            arcs[(pin, related, kind, found.group(1))] = numbers
    if not arcs:
        sys.exit(f"FAIL {path}: no arcs related to {', '.join(clocks)}")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="timing view of the revision")
    parser.add_argument("--base", required=True, help="timing view that it replaces")
    parser.add_argument("--base-for", nargs=2, action="append", default=[], metavar=("PATTERN", "VIEW"),
                        help="take the arcs of pins that match PATTERN from this view instead")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    print(f"comparing {args.view} with {args.base}")
    view = read_arcs(args.view, args.clocks)
    base = read_arcs(args.base, args.clocks)
    for pattern, path in args.base_for:
        other = read_arcs(path, args.clocks)
        taken = {key: value for key, value in other.items() if fnmatch.fnmatch(key[0], pattern)}
        if not taken:
            sys.exit(f"FAIL {path}: no arcs of pins {pattern}")
        base = {key: value for key, value in base.items() if not fnmatch.fnmatch(key[0], pattern)}
        base.update(taken)
        print(f"arcs of {pattern} from {path}: {len(taken)}")
    faults = 0
    if view.keys() != base.keys():
        missing = sorted(base.keys() - view.keys())[:5]
        extra = sorted(view.keys() - base.keys())[:5]
        print(f"FAIL {args.label}: the views have different arcs, missing {missing}, extra {extra}")
        faults += 1
    worst = (0.0, None)
    for key in sorted(view.keys() & base.keys()):
        if len(view[key]) != len(base[key]):
            print(f"FAIL {args.label}: {key} has tables of different size")
            faults += 1
            continue
        difference = max(abs(a - b) for a, b in zip(view[key], base[key]))
        if difference > worst[0]:
            worst = (difference, key)
        if difference > args.tolerance_ps:
            pin, related, kind, table = key
            print(f"FAIL {args.label}: {pin} from {related}, {kind} {table}, {difference:.2f} ps from the base")
            faults += 1
    compared = len(view.keys() & base.keys())
    print(f"{args.label}: {compared} arcs compared, largest difference {worst[0]:.2f} ps at {worst[1]}, "
          f"{faults} over {args.tolerance_ps} ps")
    return 1 if faults or compared == 0 else 0


if __name__ == "__main__":
    sys.exit(main())

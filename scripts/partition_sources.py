#!/usr/bin/env python3
"""IR feed points of a partition under the top's straps"""

import argparse
import re
import sys


def read_straps(path, nets, layer):
    """Horizontal straps of each net on one layer, as (y, x_low, x_high) in DEF units"""
    straps = {net: [] for net in nets}
    units = None
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1) if found.group(1) in straps else None
                continue
            if net is None:
                continue
            found = re.search(r"(?:ROUTED|NEW) (\S+) \d+ .*?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            if not found or found.group(1) != layer:
                continue
            x0, y0, x1, y1 = found.group(2, 3, 4, 5)
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if y0 != y1:
                continue
            low, high = sorted((int(x0), int(x1)))
            straps[net].append((int(y0), low, high))
    if units is None:
        sys.exit(f"{path} has no UNITS line")
    return units, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the partition's routed DEF")
    parser.add_argument("--pitch", type=float, required=True, help="pitch of the top's straps of one net, um")
    parser.add_argument("--first", type=float, required=True, help="x of the first VDD crossing in the partition's frame, um")
    parser.add_argument("--layer", default="M6", help="layer of the partition's supply straps")
    args = parser.parse_args()

    # VSS straps lie half a pitch from the VDD ones
    offsets = {"VDD": args.first, "VSS": args.first + args.pitch / 2}
    units, straps = read_straps(args.def_file, list(offsets), args.layer)

    print(f"# feed points from {args.def_file}: top straps every {args.pitch} um, "
          f"VDD from x = {args.first} um, on {args.layer}", file=sys.stderr)
    print("[power]")
    for net, first in offsets.items():
        if not straps[net]:
            sys.exit(f"no {args.layer} straps of {net} in {args.def_file}")
        points = []
        for y, low, high in sorted(straps[net]):
            x = first % args.pitch
            while x * units <= high:
                if x * units >= low:
                    points.append(f'["{args.layer}", {x:.3f}, {y / units:.3f}]')
                x += args.pitch
        print(f"# {net}: {len(straps[net])} straps, {len(points)} points", file=sys.stderr)
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()

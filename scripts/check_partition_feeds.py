#!/usr/bin/env python3
"""Partition feed points against the top's M7 grid"""

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from partition_sources import read_straps  # noqa: E402

NETS = ("VDD", "VSS")

# DEF orientations of R0, MY, MX and R180. A quarter turn is refused,
# because the top's straps would then run along the partition's own.
MIRROR_X = {"N": False, "FN": True, "FS": False, "S": True}
MIRROR_Y = {"N": False, "FN": False, "FS": True, "S": True}

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?" + POINT
                  + r"(?:\s*" + POINT + r")?(?:\s+(\w+))?\s*;?\s*$")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text, flush=True)
        if not passed:
            self.failures += 1
        return passed


def um(value, units):
    return f"{value / units:.3f}"


def read_outline(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*DIEAREA\s+" + POINT + r"\s*" + POINT, line)
            if found:
                return tuple(int(value) for value in found.groups())
    sys.exit(f"FAIL  {path} has no DIEAREA")


def read_top(path, master, strap_layer, lower_layer):
    """Units, placements of the master, vertical straps and the vias between the two layers"""
    units = None
    via_layers = {}
    placements = {}
    straps = {net: [] for net in NETS}
    vias = {net: [] for net in NETS}
    section = None
    via_name = None
    net = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if units is None and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                ended = ended or section == "SPECIALNETS"
                section = None
                continue

            # Collect the layers of each via
            if section == "VIAS":
                if words[0] == "-":
                    via_name = words[1]
                    via_layers[via_name] = set()
                if "LAYERS" in words:
                    start = words.index("LAYERS") + 1
                    via_layers[via_name].update(words[start:start + 3])
                continue

            # Place the partitions
            if section == "COMPONENTS":
                if words[0] == "-" and len(words) > 2 and words[2] == master:
                    found = re.search(r"\+\s+(?:FIXED|PLACED)\s+" + POINT + r"\s+(\w+)", line)
                    if not found or "*" in found.group(1, 2):
                        sys.exit(f"FAIL  {path}:{number}: no placement on the line of {words[1]}")
                    placements[words[1]] = (int(found.group(1)), int(found.group(2)), found.group(3))
                continue

            # Collect the straps and vias of each supply net
            if section != "SPECIALNETS":
                continue
            if words[0] == "-":
                net = words[1] if words[1] in straps else None
                continue
            if net is None or (strap_layer not in words and lower_layer not in words):
                continue
            found = WIRE.search(line)
            if not found:
                sys.exit(f"FAIL  {path}:{number}: unparsed line of {net}: {line.strip()}")
            layer, width, x0, y0, x1, y1, via = found.groups()
            if via:
                if {lower_layer, strap_layer} <= via_layers.get(via, set()):
                    vias[net].append((int(x0), int(y0)))
                continue
            if layer != strap_layer or x1 is None:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            low, high = sorted((int(y0), int(y1)))
            straps[net].append((int(x0), int(width), low, high))
    if units is None:
        sys.exit(f"FAIL  {path} has no UNITS line")
    if not ended:
        sys.exit(f"FAIL  {path} ends before END SPECIALNETS")
    return units, placements, straps, vias


def frame_of(placement, outline):
    """Map a top point into the partition's own frame"""
    x_origin, y_origin, x_end, y_end = outline
    place_x, place_y, orient = placement

    def to_frame(x, y):
        x_frame = x_origin + place_x + (x_end - x_origin) - x if MIRROR_X[orient] else x_origin + x - place_x
        y_frame = y_origin + place_y + (y_end - y_origin) - y if MIRROR_Y[orient] else y_origin + y - place_y
        return x_frame, y_frame

    return to_frame


def crossings(straps, vias, partition_straps, outline, to_frame):
    """Crossings of the top's straps over the partition's, in the partition's frame"""
    x_origin, y_origin, x_end, y_end = outline
    found = {}
    for net in NETS:
        frame_straps = []
        for x, width, low, high in straps[net]:
            x_frame, y_first = to_frame(x, low)
            y_second = to_frame(x, high)[1]
            if x_frame + width // 2 >= x_origin and x_frame - width // 2 <= x_end:
                frame_straps.append((x_frame, width, min(y_first, y_second), max(y_first, y_second)))
        via_rows = defaultdict(list)
        for x, y in vias[net]:
            x_frame, y_frame = to_frame(x, y)
            if x_origin <= x_frame <= x_end and y_origin <= y_frame <= y_end:
                via_rows[y_frame].append(x_frame)
        centred = set()
        unjoined = set()
        edge = set()
        for y, low, high in partition_straps[net]:
            for x, width, bottom, top in frame_straps:
                if not bottom <= y <= top or x + width // 2 < low or x - width // 2 > high:
                    continue
                if not any(abs(via_x - x) <= width // 2 for via_x in via_rows[y]):
                    unjoined.add((x, y))
                if low <= x <= high:
                    centred.add((x, y))
                else:
                    edge.add((x, y))
        found[net] = {"centred": centred, "unjoined": unjoined, "edge": edge, "straps": len(frame_straps)}
    return found


def read_points(path, layer, units):
    with open(path, "rb") as handle:
        try:
            power = tomllib.load(handle)["power"]["sources"]
        except (tomllib.TOMLDecodeError, KeyError) as error:
            sys.exit(f"FAIL  {path}: no [power] sources ({error})")
    points = {}
    for net in NETS:
        if net not in power:
            sys.exit(f"FAIL  {path} has no sources.{net}")
        points[net] = set()
        for point in power[net]:
            if len(point) != 3 or point[0] != layer:
                sys.exit(f"FAIL  {path}: {net} point {point} is not on {layer}")
            points[net].add((round(point[1] * units), round(point[2] * units)))
    return points


def series(values):
    """Pitch and first of evenly spaced values, or None"""
    values = sorted(set(values))
    steps = {second - first for first, second in zip(values, values[1:])}
    if len(values) < 2 or len(steps) != 1:
        return None
    pitch = steps.pop()
    return pitch, values[0] % pitch


def listing(points, units, count=4):
    shown = ", ".join(f"({um(x, units)}, {um(y, units)})" for x, y in sorted(points)[:count])
    return shown + (" ..." if len(points) > count else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the partition's routed DEF")
    parser.add_argument("--sources", required=True, help="the partition's committed feed points")
    parser.add_argument("--pitch", type=float, required=True, help="pitch given to the generator, um")
    parser.add_argument("--first", type=float, required=True, help="first VDD crossing given to the generator, um")
    parser.add_argument("--layer", default="M6", help="layer of the partition's supply straps")
    parser.add_argument("--top-layer", default="M7", help="layer of the top's straps over the partitions")
    parser.add_argument("--master", default="pce_engine")
    parser.add_argument("--placements", type=int, default=4, help="number of partitions that the top must hold")
    args = parser.parse_args()
    report = Report()
    for path in (args.top_def, args.def_file, args.sources):
        if not os.path.isfile(path):
            sys.exit(f"FAIL  {path} is missing")

    # Read the partition, the committed points and the top
    print(f"reading {args.def_file}", flush=True)
    outline = read_outline(args.def_file)
    units, partition_straps = read_straps(args.def_file, list(NETS), args.layer)
    for net in NETS:
        if not partition_straps[net]:
            sys.exit(f"FAIL  no {args.layer} straps of {net} in {args.def_file}")
    points = read_points(args.sources, args.layer, units)
    print(f"reading {args.top_def}", flush=True)
    top_units, placements, straps, vias = read_top(args.top_def, args.master, args.top_layer, args.layer)
    if top_units != units:
        sys.exit(f"FAIL  the top has {top_units} units a micron and the partition {units}")
    print(f"partition {um(outline[2] - outline[0], units)} x {um(outline[3] - outline[1], units)} um, "
          + ", ".join(f"{net} {len(partition_straps[net])} {args.layer} straps, {len(points[net])} feed points"
                      for net in NETS), flush=True)
    print("top " + ", ".join(f"{net} {len(straps[net])} {args.top_layer} straps, {len(vias[net])} "
                             f"{args.layer}-{args.top_layer} vias" for net in NETS), flush=True)

    # Each partition must stand in a mirror of R0
    report.check(len(placements) == args.placements,
                 f"{len(placements)} placements of {args.master}, {args.placements} expected")
    for name, (x, y, orient) in sorted(placements.items()):
        if orient not in MIRROR_X:
            sys.exit(f"FAIL  {name} stands in {orient}, which turns the top's straps along the partition's own")
    for net in NETS:
        if not straps[net] or not vias[net]:
            sys.exit(f"FAIL  the top has no {args.top_layer} straps or no {args.layer}-{args.top_layer} vias on {net}")

    # Find the crossings under each partition
    found = {}
    for name, placement in sorted(placements.items()):
        found[name] = crossings(straps, vias, partition_straps, outline, frame_of(placement, outline))
        x, y, orient = placement
        summary = []
        for net in NETS:
            spacing = series(x for x, _ in found[name][net]["centred"])
            where = (f"from x = {um(spacing[1], units)} every {um(spacing[0], units)} um" if spacing
                     else "not evenly spaced")
            summary.append(f"{net} {len(found[name][net]['centred'])} crossings {where}")
        print(f"{name} at ({um(x, units)}, {um(y, units)}) {orient}: " + ", ".join(summary), flush=True)

    # The crossings must fall at the same place in every partition
    names = sorted(found)
    if not names:
        sys.exit(f"FAIL  no placement of {args.master} in {args.top_def}")
    reference = names[0]
    for name in names[1:]:
        for net in NETS:
            ours = found[name][net]["centred"]
            theirs = found[reference][net]["centred"]
            report.check(ours == theirs,
                         f"{name} sees the {net} crossings of {reference} in its own frame"
                         + ("" if ours == theirs else
                            f": {len(ours - theirs)} more, such as {listing(ours - theirs, units)}, "
                            f"and {len(theirs - ours)} fewer, such as {listing(theirs - ours, units)}"))

    # Every crossing must be joined, and every feed point must be a crossing
    for name in names:
        for net in NETS:
            crossing = found[name][net]
            report.check(not crossing["unjoined"],
                         f"{name} {net}: every crossing has an {args.layer}-{args.top_layer} via"
                         + (f", but {len(crossing['unjoined'])} have none, such as "
                            f"{listing(crossing['unjoined'], units)}" if crossing["unjoined"] else ""))
            off_grid = points[net] - crossing["centred"]
            unfed = crossing["centred"] - points[net]
            report.check(not off_grid and not unfed,
                         f"{name} {net}: the {len(points[net])} feed points are "
                         f"{'' if not off_grid and not unfed else 'not '}the {len(crossing['centred'])} "
                         f"crossings of strap centres"
                         + (f", {len(off_grid)} points off the grid such as {listing(off_grid, units)}"
                            if off_grid else "")
                         + (f", {len(unfed)} crossings without a point such as {listing(unfed, units)}"
                            if unfed else ""))
    for net in NETS:
        edge = found[reference][net]["edge"]
        if edge:
            columns = sorted({x for x, _ in edge})
            print(f"note  {net}: {len(edge)} crossings a partition where a strap only overlaps the end of the "
                  f"{args.layer} straps (strap centre at x = {', '.join(um(x, units) for x in columns)}) "
                  f"carry no feed point, which leaves the partition's run pessimistic", flush=True)

    # The generator's settings must be those of the top's grid
    pitch = round(args.pitch * units)
    first = round(args.first * units)
    for net, offset in (("VDD", 0), ("VSS", pitch // 2)):
        spacing = series(x for x, _ in found[reference][net]["centred"])
        expected = (first + offset) % pitch
        report.check(spacing == (pitch, expected),
                     f"{net} crossings every {um(pitch, units)} um from x = {um(expected, units)}, "
                     f"as the generator is told: the top's grid gives "
                     + (f"every {um(spacing[0], units)} um from x = {um(spacing[1], units)}" if spacing
                        else "crossings that are not evenly spaced"))

    if report.failures:
        print(f"{report.failures} failed")
        return 1
    print(f"the feed points follow the top's {args.top_layer} grid in all {len(names)} placements")
    return 0


if __name__ == "__main__":
    sys.exit(main())

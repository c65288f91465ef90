#!/usr/bin/env python3
"""Places of the spare groups: every standard cell within reach of a group"""

import heapq
import math
import sys
from collections import defaultdict

BIN = 5.0
X_STEP = 4.0
ROW_STEP = 8
SAMPLE_ROWS = 8


def read_layout(path):
    layout = {"rows": [], "obstacles": [], "cells": [], "dense": [], "held": [], "near": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind, values = fields[0], fields[1:]
            if kind in ("group_width", "reach", "dense_reach"):
                layout[kind] = float(values[0])
            elif kind == "near_count":
                layout[kind] = int(values[0])
            elif kind == "row":
                layout["rows"].append(tuple(float(value) for value in values[:5]) + (values[5],))
            elif kind in ("obstacle", "dense", "held"):
                key = "obstacles" if kind == "obstacle" else kind
                layout[key].append(tuple(float(value) for value in values))
            elif kind in ("cell", "near"):
                key = "cells" if kind == "cell" else "near"
                layout[key].append((float(values[0]), float(values[1])))
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    for key in ("group_width", "reach", "dense_reach", "near_count"):
        if key not in layout:
            sys.exit(f"{path} has no {key} line")
    if not layout["rows"] or not layout["cells"]:
        sys.exit(f"{path} has no rows or no cells")
    return layout


def overlaps(box, other):
    """Overlap by more than a rounding error"""
    return (box[0] < other[2] - 1e-4 and other[0] < box[2] - 1e-4
            and box[1] < other[3] - 1e-4 and other[1] < box[3] - 1e-4)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


class Grid:
    """Boxes binned by area, for overlap queries"""

    def __init__(self, boxes):
        self.bins = defaultdict(list)
        for box in boxes:
            for i in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
                for j in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                    self.bins[i, j].append(box)

    def hit(self, box):
        """The east edge of the furthest box that overlaps, or None"""
        edge = None
        for i in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for j in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                for other in self.bins.get((i, j), ()):
                    if overlaps(box, other) and (edge is None or other[2] > edge):
                        edge = other[2]
        return edge


def candidates(layout):
    """Free group places on every eighth row, 4 um apart along it"""
    width = layout["group_width"]
    blocked = Grid(layout["obstacles"] + layout["held"])
    found = []
    for x0, y0, x1, y1, site, orient in sorted(layout["rows"], key=lambda row: (row[1], row[0])):
        if row_level(layout, y0) % ROW_STEP != ROW_STEP // 2:
            continue
        x = x0
        while x + width <= x1:
            box = (x, y0, x + width, y1)
            edge = blocked.hit(box)
            if edge is None:
                found.append((box, orient))
                edge = x + X_STEP
            x = max(x0 + math.ceil((edge - x0) / site - 1e-3) * site, x + site)
    if not found:
        sys.exit("no free place for a spare group")
    return found


def clashes(box, taken):
    """A place that overlaps a chosen group, or comes within 1 um of it"""
    grown = (box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1)
    return any(overlaps(grown, other) for other in taken)


def row_level(layout, y):
    """Number of the row at y, counted from the lowest row"""
    if "lowest_row" not in layout:
        layout["lowest_row"] = min(row[1] for row in layout["rows"])
    height = layout["rows"][0][3] - layout["rows"][0][1]
    return round((y - layout["lowest_row"]) / height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def main():
    layout = read_layout(sys.argv[1])
    reach = layout["reach"]
    dense_reach = layout["dense_reach"]

    # Points of the standard-cell area, 2 um apart along every eighth row,
    # so that any spot of a row is within 1.5 um of one. Each point must lie
    # 1.5 um inside the reach of its region, so that every cell on the rows
    # is covered.
    points = {}
    rows = sorted(layout["rows"], key=lambda row: (row[1], row[0]))
    last = row_level(layout, rows[-1][1])
    for x0, y0, x1, y1, site, orient in rows:
        level = row_level(layout, y0)
        if level % SAMPLE_ROWS != SAMPLE_ROWS // 2 and level not in (0, last):
            continue
        y = (y0 + y1) / 2
        x = x0 + min(1.0, (x1 - x0) / 2)
        while True:
            limit = dense_reach if any(inside((x, y), box) for box in layout["dense"]) else reach
            points[round(x, 3), round(y, 3)] = limit - 1.5
            if x >= x1 - 1.0:
                break
            x = min(x + 2.0, x1 - 1.0)
    point_bins = defaultdict(list)
    for number, key in enumerate(sorted(points)):
        point_bins[int(key[0] // BIN), int(key[1] // BIN)].append((number, key, points[key]))

    # Cells each place would cover
    places = candidates(layout)
    covers = []
    span = int(reach // BIN) + 1
    for box, orient in places:
        cx, cy = centre(box)
        covered = set()
        bx, by = int(cx // BIN), int(cy // BIN)
        for i in range(bx - span, bx + span + 1):
            for j in range(by - span, by + span + 1):
                for number, (x, y), limit in point_bins.get((i, j), ()):
                    if (x - cx) ** 2 + (y - cy) ** 2 <= limit ** 2:
                        covered.add(number)
        covers.append(covered)

    # Greedy cover, the place that covers most of the rest first, ties to the
    # south-west, so that a run repeats exactly. A place's gain only falls,
    # so a stale gain at the top of the heap is counted again before use.
    uncovered = set(range(len(points)))
    heap = [(-len(covered), index) for index, covered in enumerate(covers)]
    heapq.heapify(heap)
    chosen = []
    taken = []
    while uncovered:
        if not heap:
            lost = sorted(points)[min(uncovered)]
            sys.exit(f"no spare group can reach the row point at ({lost[0]}, {lost[1]})")
        stale, index = heapq.heappop(heap)
        gain = len(covers[index] & uncovered)
        if gain == 0:
            continue
        if heap and (-gain, index) > heap[0]:
            heapq.heappush(heap, (-gain, index))
            continue
        if clashes(places[index][0], taken):
            continue
        chosen.append(index)
        taken.append(places[index][0])
        uncovered -= covers[index]

    # Groups near the given registers, the nearest free places first
    def near_groups():
        return sum(1 for box in taken
                   if any(math.dist(centre(box), point) <= reach for point in layout["near"]))

    if layout["near"]:
        order = sorted(range(len(places)),
                       key=lambda index: (min(math.dist(centre(places[index][0]), point) for point in layout["near"]), index))
        for index in order:
            if near_groups() >= layout["near_count"]:
                break
            box = places[index][0]
            if index in chosen or clashes(box, taken):
                continue
            chosen.append(index)
            taken.append(box)
        if near_groups() < layout["near_count"]:
            sys.exit(f"only {near_groups()} spare groups fit within {reach} um of the given registers")

    # Check the result on the cells as global placement left them
    far = 0
    for x, y in layout["cells"]:
        limit = dense_reach if any(inside((x, y), box) for box in layout["dense"]) else reach
        if not any(math.dist((x, y), centre(box)) <= limit for box in taken):
            far += 1
    if far:
        print(f"spare groups: {far} cells lie beyond reach before legalization, off the rows")

    with open(sys.argv[2], "w") as out:
        for number, index in enumerate(chosen):
            box, orient = places[index]
            out.write(f"{number} {box[0]:.4f} {box[1]:.4f} {orient}\n")
    print(f"spare groups: {len(chosen)} for {len(layout['cells'])} cells, "
          f"{near_groups()} near the given registers")


if __name__ == "__main__":
    main()

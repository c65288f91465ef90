#!/usr/bin/env python3
"""Pin order of a routed block from its DEF"""

import argparse
import csv
import re
import sys

# DEF orientations as placement names
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_def(path):
    """Units, die box, signal pins and placed blocks of a DEF"""
    units = None
    die = None
    pins = []
    blocks = []
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if found:
                    units = int(found.group(1))
            if die is None:
                found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if found:
                    die = tuple(int(value) for value in found.groups())
            found = re.match(r"(PINS|COMPONENTS) \d+ ;", text)
            if found:
                section = found.group(1)
                continue
            if re.match(r"END (PINS|COMPONENTS)", text):
                section = None
                continue
            if section == "PINS":
                pin = read_pin_line(text, pin, pins)
            elif section == "COMPONENTS":
                found = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if found:
                    blocks.append(found.groups())
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    if not pins:
        sys.exit(f"{path}: no signal pins")
    return units, die, pins, blocks


def read_pin_line(text, pin, pins):
    """Collect one line of the PINS section into the current pin"""
    found = re.match(r"- (\S+) \+ NET \S+(.*)", text)
    if found:
        pin = {"name": found.group(1), "special": "+ SPECIAL" in found.group(2)}
        found = re.search(r"\+ DIRECTION (\S+)", text)
        if found:
            pin["direction"] = found.group(1).lower()
        pins.append(pin)
        return pin
    if pin is None:
        return pin
    found = re.search(r"\+ DIRECTION (\S+)", text)
    if found:
        pin["direction"] = found.group(1).lower()
    found = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if found and "layer" not in pin:
        pin["layer"] = found.group(1)
        pin["shape"] = tuple(int(value) for value in found.groups()[1:])
    found = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if found and "at" not in pin:
        pin["at"] = (int(found.group(1)), int(found.group(2)))
        pin["orientation"] = found.group(3)
    return pin


def pin_edge(pin, die):
    """Edge of the die that the pin's shape touches, and its centre"""
    if pin.get("orientation") != "N":
        sys.exit(f"pin {pin['name']}: orientation {pin.get('orientation')} is not read, only N")
    x_low, y_low, x_high, y_high = pin["shape"]
    x, y = pin["at"]
    box = (x + x_low, y + y_low, x + x_high, y + y_high)
    edges = []
    if box[0] == die[0]:
        edges.append("west")
    if box[2] == die[2]:
        edges.append("east")
    if box[1] == die[1]:
        edges.append("south")
    if box[3] == die[3]:
        edges.append("north")
    if len(edges) != 1:
        sys.exit(f"pin {pin['name']}: touches {edges or 'no edge'} of the die")
    return edges[0], ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--label", required=True, help="the layout's name in the first line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mirror", action="store_true", help="add the edge and x of each pin in MY")
    parser.add_argument("--block", help="master whose placed instances go to --placements")
    parser.add_argument("--placements")
    args = parser.parse_args()

    print(f"reading {args.def_file}")
    units, die, pins, blocks = read_def(args.def_file)
    width = (die[2] - die[0]) / units

    # Signal pins only: the supply straps are in the LEF
    rows = []
    for pin in pins:
        if pin["special"]:
            continue
        if "layer" not in pin or "at" not in pin:
            sys.exit(f"pin {pin['name']}: no shape or placement")
        edge, (x, y) = pin_edge(pin, die)
        rows.append({"pin": pin["name"], "direction": pin.get("direction", ""), "edge": edge,
                     "layer": pin["layer"], "x": x / units, "y": y / units})

    # Number the pins along each edge: north to south on the east and west
    # edges, west to east on the north and south edges
    def along(row):
        return -row["y"] if row["edge"] in ("east", "west") else row["x"]

    edges = ["north", "east", "south", "west"]
    rows.sort(key=lambda row: (edges.index(row["edge"]), along(row)))
    count = {}
    for row in rows:
        count[row["edge"]] = count.get(row["edge"], 0) + 1
        row["order"] = count[row["edge"]]

    # Write the table, with the MY frame beside R0 where asked
    mirrored = {"east": "west", "west": "east", "north": "north", "south": "south"}
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Generated by flow/handoff/pin_order.py from {args.label}\n")
        table = csv.writer(handle)
        header = ["edge", "order", "pin", "direction", "layer", "x_um", "y_um"]
        if args.mirror:
            header += ["edge_my", "x_my_um"]
        table.writerow(header)
        for row in rows:
            line = [row["edge"], row["order"], row["pin"], row["direction"], row["layer"],
                    f"{row['x']:.3f}", f"{row['y']:.3f}"]
            if args.mirror:
                line += [mirrored[row["edge"]], f"{width - row['x']:.3f}"]
            table.writerow(line)
    summary = ", ".join(f"{count[edge]} {edge}" for edge in edges if edge in count)
    print(f"wrote {args.out}: {len(rows)} pins ({summary})")

    # Placed instances of the block, lower left corner as placed
    if args.block:
        placed = [block for block in blocks if block[1] == args.block]
        if not placed:
            sys.exit(f"{args.def_file}: no instance of {args.block}")
        with open(args.placements, "w", newline="") as handle:
            handle.write(f"# Generated by flow/handoff/pin_order.py from {args.label}\n")
            table = csv.writer(handle)
            table.writerow(["instance", "master", "orientation", "x_um", "y_um"])
            for name, master, x, y, orientation in sorted(placed):
                table.writerow([name, master, ORIENTATIONS.get(orientation, orientation),
                                f"{int(x) / units:.3f}", f"{int(y) / units:.3f}"])
        print(f"wrote {args.placements}: {len(placed)} instances of {args.block}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

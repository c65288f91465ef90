#!/usr/bin/env python3
"""Corner check of the timing views of one block"""

import argparse
import re
import sys

CORNERS = {
    "slow": (0.63, 100.0),
    "typical": (0.70, 25.0),
    "fast": (0.77, 0.0),
}


def read_view(path):
    """Return the view's nominal voltage and temperature and its output delays."""
    voltage = temperature = None
    delays = {}
    pin = related = kind = table = None
    with open(path) as view:
        lines = iter(view)
        for line in lines:
            text = line.strip()
            found = re.match(r"nom_voltage\s*:\s*([-\d.]+)", text)
            if found:
                voltage = float(found.group(1))
            found = re.match(r"nom_temperature\s*:\s*([-\d.]+)", text)
            if found:
                temperature = float(found.group(1))
            found = re.match(r'pin\("?([^")]+)"?\)', text)
            if found:
                pin = found.group(1)
                related = kind = None
            found = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
            if found:
                related = found.group(1)
            found = re.match(r"timing_type\s*:\s*(\w+)", text)
            if found:
                kind = found.group(1)
            found = re.match(r"(cell_rise|cell_fall)\b", text)
            if found and kind in ("rising_edge", "falling_edge"):
                table = found.group(1)
                values = next(lines)
                first = re.search(r'values\("\s*([-\d.eE+]+)', values)
                if not first:
                    sys.exit(f"{path}: no values after {table} of {pin}")
                delays[(pin, related, kind, table)] = float(first.group(1))
    if voltage is None or temperature is None:
        sys.exit(f"{path}: no nom_voltage or nom_temperature")
    if not delays:
        sys.exit(f"{path}: no clock-to-output arcs")
    return voltage, temperature, delays


def main():
    parser = argparse.ArgumentParser()
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True)
    args = parser.parse_args()

    # Read each view and check its own corner
    views = {}
    faults = 0
    for corner, (voltage, temperature) in CORNERS.items():
        path = getattr(args, corner)
        print(f"reading {path}")
        views[corner] = read_view(path)
        seen_voltage, seen_temperature, delays = views[corner]
        if abs(seen_voltage - voltage) > 1e-6 or abs(seen_temperature - temperature) > 1e-6:
            print(f"FAIL {path}: {seen_voltage} V, {seen_temperature} C, not the {corner} corner's {voltage} V, {temperature} C")
            faults += 1

    # Compare every clock-to-output arc across the corners. A view written
    # with several corners loaded carries the slow corner's delays.
    slow, typical, fast = (views[corner][2] for corner in CORNERS)
    if not (slow.keys() == typical.keys() == fast.keys()):
        print("FAIL the views have different clock-to-output arcs")
        faults += 1
    for key in sorted(slow.keys() & typical.keys() & fast.keys()):
        if not slow[key] > typical[key] > fast[key]:
            pin, related, kind, table = key
            print(f"FAIL {pin} from {related} ({table}): slow {slow[key]}, typical {typical[key]}, fast {fast[key]} ps")
            faults += 1
    print(f"{len(slow)} clock-to-output arcs compared, {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

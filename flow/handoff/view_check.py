#!/usr/bin/env python3
"""Port group slack of a timing view against its layout"""

import argparse
import csv
import sys


def read_slacks(path):
    """Return {group: (setup_ps, hold_ps)} from a slack table of view_timing.tcl."""
    slacks = {}
    try:
        with open(path, newline="") as table:
            for row in csv.DictReader(table):
                try:
                    slacks[row["group"]] = (float(row["setup_ps"]), float(row["hold_ps"]))
                except (KeyError, TypeError, ValueError):
                    sys.exit(f"FAIL {path}: no setup or hold slack for group {row.get('group')}: {row}")
    except OSError as error:
        sys.exit(f"FAIL {error}")
    if not slacks:
        sys.exit(f"FAIL {path}: no port groups")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--shift", action="append", default=[],
                        help="GROUP=PS: setup difference that the group must show instead of 0")
    parser.add_argument("--label", required=True)
    parser.add_argument("--summary", required=True, help="CSV row of the worst difference, appended")
    args = parser.parse_args()

    shifts = {}
    for item in args.shift:
        group, _, value = item.partition("=")
        shifts[group] = float(value)

    layout = read_slacks(args.layout)
    harness = read_slacks(args.harness)
    print(f"{args.label}: harness less layout, tolerance {args.tolerance_ps:.0f} ps")
    faults = 0
    if layout.keys() != harness.keys():
        print(f"FAIL port groups differ: layout {sorted(layout)}, harness {sorted(harness)}")
        faults += 1
    for group in shifts:
        if group not in layout:
            print(f"FAIL no port group {group} to shift")
            faults += 1

    # Compare each group's setup and hold slack
    worst = 0.0
    worst_where = ""
    raw = 0.0
    print(f"{'group':16} {'layout setup':>12} {'view setup':>10} {'diff':>8} {'layout hold':>11} {'view hold':>9} {'diff':>8}")
    for group in sorted(layout.keys() & harness.keys()):
        layout_setup, layout_hold = layout[group]
        view_setup, view_hold = harness[group]
        setup_diff = view_setup - layout_setup
        hold_diff = view_hold - layout_hold
        verdict = ""
        for kind, diff, expected in (("setup", setup_diff, shifts.get(group, 0.0)), ("hold", hold_diff, 0.0)):
            error = diff - expected
            raw = diff if abs(diff) > abs(raw) else raw
            if abs(error) > abs(worst):
                worst = error
                worst_where = f"{group} {kind}"
            if abs(error) > args.tolerance_ps:
                verdict += f" FAIL {kind} off by {error:+.2f} ps" + (f" from {expected:+.0f}" if expected else "")
                faults += 1
        print(f"{group:16} {layout_setup:12.2f} {view_setup:10.2f} {setup_diff:+8.2f} {layout_hold:11.2f} {view_hold:9.2f} {hold_diff:+8.2f}{verdict}")

    # Record the worst difference as timed, and the worst less any expected shift
    with open(args.summary, "a") as summary:
        summary.write(f"{args.label},{raw:+.2f},{worst:+.2f},{worst_where},{'FAIL' if faults else 'PASS'}\n")
    print(f"worst {raw:+.2f} ps as timed, {worst:+.2f} ps from the expected ({worst_where}), {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

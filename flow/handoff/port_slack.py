#!/usr/bin/env python3
"""Worst setup slack from chosen ports of a timing view"""

import argparse
import csv
import sys


def read_paths(path):
    """Return {port: row} from a path table of view_timing.tcl."""
    rows = {}
    try:
        with open(path, newline="") as table:
            for row in csv.DictReader(table):
                try:
                    row["setup_ps"] = float(row["setup_ps"])
                    row["setup_without_credit_ps"] = float(row["setup_without_credit_ps"])
                except (KeyError, TypeError, ValueError):
                    sys.exit(f"FAIL {path}: no setup slack for port {row.get('port')}: {row}")
                rows[row["port"]] = row
    except OSError as error:
        sys.exit(f"FAIL {error}")
    if not rows:
        sys.exit(f"FAIL {path}: no ports")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--harness", required=True, help="path table of the view in its harness")
    parser.add_argument("--layout", required=True, help="path table of the layout")
    parser.add_argument("--min-ps", type=float, required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    harness = read_paths(args.harness)
    layout = read_paths(args.layout)
    if harness.keys() != layout.keys():
        sys.exit(f"FAIL ports differ: harness {len(harness)}, layout {len(layout)}, "
                 f"in one only: {' '.join(sorted(harness.keys() ^ layout.keys())[:8])}")

    # List the ports from the worst
    print(f"{args.label}: setup slack in ps, worst first")
    print(f"{'port':14} {'view':>8} {'layout':>8} {'no credit':>9} {'credit':>7}  endpoint in the layout")
    ports = sorted(harness, key=lambda port: harness[port]["setup_ps"])
    with open(args.out, "w") as table:
        table.write("port,view_setup_ps,layout_setup_ps,layout_without_credit_ps,credit_ps,endpoint\n")
        for port in ports:
            view = harness[port]["setup_ps"]
            credited = layout[port]["setup_ps"]
            plain = layout[port]["setup_without_credit_ps"]
            endpoint = layout[port]["endpoint"]
            print(f"{port:14} {view:8.2f} {credited:8.2f} {plain:9.2f} {credited - plain:7.2f}  {endpoint}")
            table.write(f"{port},{view:.2f},{credited:.2f},{plain:.2f},{credited - plain:.2f},{endpoint}\n")

    worst = ports[0]
    slack = harness[worst]["setup_ps"]
    verdict = "PASS" if slack >= args.min_ps else "FAIL"
    print(f"{verdict} worst setup {slack:+.2f} ps from {worst} without clock reconvergence credit, "
          f"at least {args.min_ps:+.0f} ps required (layout {layout[worst]['setup_ps']:+.2f} ps with the credit, "
          f"to {layout[worst]['endpoint']})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Deliberate faults in a copy of a layout netlist"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDFH\w*_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", re.M | re.S)
CELL = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(L|R)(\s+\S+\s*\()", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def middle_scan_flop(text):
    flops = list(SCAN_FLOP.finditer(text))
    if not flops:
        raise SystemExit("netlist faults: no scan flop in the netlist")
    return flops[len(flops) // 2]


def tie_scan_pin(text, pin):
    """Tie one pin of the middle scan flop to 0."""
    flop = middle_scan_flop(text)
    body, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}(1'b0)", flop.group(0))
    if count != 1:
        raise SystemExit(f"netlist faults: {flop.group(1)} has no single {pin} pin")
    print(f"netlist faults: {pin} of {flop.group(1)} tied to 0")
    return text[:flop.start()] + body + text[flop.end():]


def scan_enable_tied(text):
    return tie_scan_pin(text, "SE")


def scan_in_cut(text):
    return tie_scan_pin(text, "SI")


def slvt_heavy(text):
    """Every second logic cell becomes its SLVT twin."""
    ordinal = 0
    swapped = 0

    def swap(match):
        nonlocal ordinal, swapped
        if PHYSICAL.match(match.group(2)):
            return match.group(0)
        ordinal += 1
        if ordinal % 2:
            return match.group(0)
        swapped += 1
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"

    text = CELL.sub(swap, text)
    if swapped == 0:
        raise SystemExit("netlist faults: no LVT or RVT cell to swap")
    print(f"netlist faults: {swapped} of {ordinal} cells swapped to SLVT")
    return text


FAULTS = {fault.__name__: fault for fault in (scan_enable_tied, scan_in_cut, slvt_heavy)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()
    text = open(args.netlist).read()
    changed = FAULTS[args.fault](text)
    if changed == text:
        raise SystemExit(f"netlist faults: {args.fault} left the netlist unchanged")
    with open(args.copy, "w") as out:
        out.write(changed)
    print(f"netlist faults: wrote {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Layers whose wires or vias differ between two routed DEFs"""

import argparse
import re
import sys
from collections import defaultdict

ROUTE = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) (\S+)(.*?)(?=(?:NEW |\+ |;|$))")


def read_via_layers(paths):
    """Cut layer of each via that the LEFs and DEFs define"""
    vias = {}
    for path in paths:
        name = None
        in_vias = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if path.endswith(".lef"):
                    if words[0] == "VIA" and len(words) > 1:
                        name = words[1]
                    elif words[0] == "LAYER" and name and re.fullmatch(r"V\d+", words[1].rstrip(";")):
                        vias[name] = words[1].rstrip(";")
                    elif words[0] == "END" and len(words) > 1 and words[1] == name:
                        name = None
                else:
                    if words[0] == "VIAS":
                        in_vias = True
                    elif words[0] == "END" and words[1:2] == ["VIAS"]:
                        in_vias = False
                    elif in_vias and words[0] == "-":
                        name = words[1]
                    elif in_vias and name:
                        cut = re.search(r"\+ LAYERS \S+ (V\d+) \S+", line) or re.search(r"\+ RECT (V\d+) ", line)
                        if cut:
                            vias[name] = cut.group(1)
    return vias


def read_wires(path, vias):
    """Wire and via statements of every net, by layer"""
    shapes = defaultdict(set)
    section = None
    net = None
    text = []

    def flush():
        if net is None:
            return
        statement = " ".join(text)
        for found in ROUTE.finditer(statement):
            layer, rest = found.group(1), found.group(2)
            for piece in re.findall(r"\( [^)]*\)|\S+", rest):
                if piece in vias:
                    shapes[vias[piece]].add((section, net, layer, rest.strip()))
            shapes[layer].add((section, net, rest.strip()))

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] in (["NETS"], ["SPECIALNETS"]):
                flush()
                net = None
                text = []
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                flush()
                net = words[1]
                text = [line.strip()]
            else:
                text.append(line.strip())
    if not shapes:
        sys.exit(f"{path} has no routed nets")
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF before the change")
    parser.add_argument("--changed", required=True, help="routed DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the via definitions")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--out", help="file for the list of changed layers")
    args = parser.parse_args()

    vias = read_via_layers(args.lef + [args.base, args.changed])
    base = read_wires(args.base, vias)
    changed = read_wires(args.changed, vias)
    lines = []
    failed = []
    for layer in sorted(set(base) | set(changed), key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0))):
        added = len(changed[layer] - base[layer])
        removed = len(base[layer] - changed[layer])
        state = "changed" if added or removed else "unchanged"
        lines.append(f"{layer:4} {state:9} {added:6} statements added {removed:6} removed")
        if state == "changed" and layer in args.held:
            failed.append(layer)
    for line in lines:
        print(line)
    if args.out:
        with open(args.out, "w") as out:
            out.write("# layers whose wires or vias differ from the base top\n")
            out.write("".join(line + "\n" for line in lines))
    if failed:
        print(f"FAIL: held layers changed: {' '.join(failed)}")
        return 1
    print(f"PASS: held layers unchanged: {' '.join(args.held) or 'none named'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

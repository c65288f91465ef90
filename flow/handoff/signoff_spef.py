#!/usr/bin/env python3
"""Sign-off parasitics of a hand-off level"""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

ROUTING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_def(path):
    """Return the design name, every net, and the nets that carry wires."""
    design = None
    nets = set()
    routed = set()
    inside = False
    name = None
    statement = []
    with open(path, errors="replace") as layout:
        for line in layout:
            text = line.strip()
            if design is None and text.startswith("DESIGN "):
                design = text.split()[1]
            if text.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if text.startswith("END NETS"):
                break
            if name is None:
                if not text.startswith("- "):
                    continue
                name = plain(text.split()[1])
                statement = []
            statement.append(text)
            if text.endswith(";"):
                nets.add(name)
                if ROUTING.search(" ".join(statement)):
                    routed.add(name)
                name = None
    if design is None:
        fail(f"{path}: no DESIGN line")
    if not nets:
        fail(f"{path}: no NETS section")
    return design, nets, routed


def read_spef(path):
    """Return the design name and the nets of a SPEF file."""
    design = None
    names = {}
    nets = set()
    section = None
    with open(path, errors="replace") as parasitics:
        for line in parasitics:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1] if '"' in line else line.split()[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            if section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = plain(fields[1])
            if line.startswith("*D_NET "):
                key = line.split()[1]
                nets.add(names.get(key, plain(key)))
    if design is None:
        fail(f"{path}: no *DESIGN line")
    if not nets:
        fail(f"{path}: no *D_NET")
    return design, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the level's sign-off run folder")
    parser.add_argument("--corner", required=True, help="SS, TT or FF")
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF that is handed off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spef = os.path.join(args.run, "parasitics", f"{args.corner}.spef")
    report = os.path.join(args.run, "report.json")
    print(f"checking {spef} against {args.layout}")
    if not os.path.isfile(spef):
        fail(f"no sign-off SPEF {spef}: run the level's sign-off before its hand-off")
    if not os.path.isfile(args.layout):
        fail(f"no layout {args.layout}")

    # Find the DEF among the sign-off run's inputs
    try:
        inputs = json.load(open(report))["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{report}: no inputs of the sign-off run ({error})")
    layouts = {name: digest for name, digest in inputs.items() if name.endswith(".def")}
    if not layouts:
        fail(f"{report}: the sign-off run names no DEF")
    digest = sha256(args.layout)
    matches = [name for name, value in layouts.items() if value == digest]
    if not matches:
        fail(f"{args.layout} is not the layout of sign-off run {args.run}, whose report names {', '.join(sorted(layouts))} with other content")
    print(f"the sign-off run names this layout as {matches[0]}")

    # Compare the SPEF's nets with the DEF's
    layout_design, layout_nets, routed = read_def(args.layout)
    spef_design, spef_nets = read_spef(spef)
    faults = []
    if spef_design != layout_design:
        faults.append(f"the SPEF is of design {spef_design} and the DEF of {layout_design}")
    unknown = sorted(spef_nets - layout_nets)
    missing = sorted(routed - spef_nets)
    if unknown:
        faults.append(f"{len(unknown)} SPEF nets are not in the DEF, such as {' '.join(unknown[:5])}")
    if missing:
        faults.append(f"{len(missing)} routed DEF nets are not in the SPEF, such as {' '.join(missing[:5])}")
    print(f"DEF: {len(layout_nets)} nets, {len(routed)} routed; SPEF: {len(spef_nets)} nets")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        fail(f"{spef} does not belong to {args.layout}")

    # Hand the file on unchanged
    shutil.copyfile(spef, args.out + ".tmp")
    os.replace(args.out + ".tmp", args.out)
    print(f"wrote {args.out}: {len(spef_nets)} nets, equal to the routed nets of {layout_design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

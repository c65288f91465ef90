#!/usr/bin/env python3
"""ECO partition floorplan against the frozen one."""

import argparse
import re
import sys

from check_floorplan import Report, read_lef


def statements(lines):
    """Statements of a DEF section, each joined up to its closing semicolon."""
    text = ""
    for line in lines:
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""


def read_def(path):
    """Die, rows, components and pins of a DEF file."""
    layout = {"die": None, "rows": [], "components": {}, "pins": {}}
    sections = {"COMPONENTS": [], "PINS": []}
    section = None
    for line in open(path):
        stripped = line.strip()
        if section:
            if stripped.startswith("END " + section):
                section = None
            else:
                sections[section].append(line)
        elif stripped.startswith("DIEAREA"):
            layout["die"] = tuple(int(n) for n in re.findall(r"-?\d+", stripped))
        elif stripped.startswith("ROW "):
            words = stripped.split()
            layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif stripped.split(" ")[0] in sections:
            section = stripped.split(" ")[0]
    for body in statements(sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if match:
            name, master, status, x, y, orientation = match.groups()
            layout["components"][name] = (master, status, int(x), int(y), orientation)
    for body in statements(sections["PINS"]):
        name = body.split()[1]
        shapes = tuple(re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body))
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        layout["pins"].setdefault(name, []).append((shapes, place.groups() if place else None))
    return layout


def core_box(rows):
    """Outline of the rows: lowest origin to the far end of the top row."""
    if not rows:
        return None
    heights = sorted({y for _, y, _, _ in rows})
    height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    return (min(x for x, _, _, _ in rows), heights[0],
            max(x + count * step for x, _, count, step in rows), heights[-1] + height)


def read_macro_lef(path):
    """Size, origin and pin shapes of every macro in a LEF file."""
    macros = {}
    name = pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"size": None, "origin": None, "pins": {}}
        elif name is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif words[0] == "OBS":
            pin = None
            layer = None
        elif words[0] == "SIZE" and pin is None:
            macros[name]["size"] = (words[1], words[3])
        elif words[0] == "ORIGIN" and pin is None:
            macros[name]["origin"] = tuple(words[1:3])
        elif words[0] == "PIN":
            pin = words[1]
            macros[name]["pins"].setdefault(pin, [])
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] in ("DIRECTION", "USE"):
            macros[name]["pins"][pin].append(tuple(words))
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            macros[name]["pins"][pin].append((layer, *words[1:5]))
    return macros


def differences(frozen, eco):
    """Names whose entries differ, are missing or are new."""
    return sorted(name for name in set(frozen) | set(eco) if frozen.get(name) != eco.get(name))


def listed(names):
    return f" ({' '.join(names[:5])}{' ...' if len(names) > 5 else ''})" if names else ""


def compare_defs(report, frozen_path, eco_path, lefs):
    masters = read_lef(lefs)
    frozen = read_def(frozen_path)
    eco = read_def(eco_path)
    for label, layout in (("frozen", frozen), ("ECO", eco)):
        print(f"read the {label} DEF: {len(layout['components'])} components, {len(layout['pins'])} pins, {len(layout['rows'])} rows")
        report.check(layout["die"] and layout["rows"] and layout["components"] and layout["pins"],
                     f"the {label} DEF holds a die, rows, components and pins")

    report.check(frozen["die"] == eco["die"], f"die {eco['die']} as frozen {frozen['die']}")
    report.check(core_box(frozen["rows"]) == core_box(eco["rows"]),
                 f"core {core_box(eco['rows'])} as frozen {core_box(frozen['rows'])}")

    # SRAMs by master class: place, orientation and status
    def srams(layout):
        return {name: c for name, c in layout["components"].items()
                if masters.get(c[0], {}).get("class", "").startswith("BLOCK")}
    frozen_srams, eco_srams = srams(frozen), srams(eco)
    report.check(bool(frozen_srams), f"{len(frozen_srams)} SRAMs in the frozen DEF")
    moved = differences(frozen_srams, eco_srams)
    report.check(not moved, f"{len(eco_srams)} SRAMs at the frozen location and orientation" + listed(moved))

    # Pins: every shape on its layer, and the place
    changed = differences(frozen["pins"], eco["pins"])
    report.check(not changed, f"{len(eco['pins'])} pins with the frozen shapes and layers" + listed(changed))


def compare_lefs(report, frozen_path, eco_path):
    frozen = read_macro_lef(frozen_path)
    eco = read_macro_lef(eco_path)
    for label, macros in (("frozen", frozen), ("ECO", eco)):
        pins = sum(len(m["pins"]) for m in macros.values())
        print(f"read the {label} LEF: {len(macros)} macros, {pins} pins")
        report.check(macros and all(m["size"] and m["pins"] for m in macros.values()),
                     f"the {label} LEF holds a macro with a size and pins")
    report.check(sorted(frozen) == sorted(eco), f"LEF macros {' '.join(sorted(eco))} as frozen")
    for name in sorted(set(frozen) & set(eco)):
        report.check(frozen[name]["size"] == eco[name]["size"] and frozen[name]["origin"] == eco[name]["origin"],
                     f"{name} outline {eco[name]['size']} as frozen {frozen[name]['size']}")
        changed = differences(frozen[name]["pins"], eco[name]["pins"])
        report.check(not changed, f"{name}: {len(eco[name]['pins'])} LEF pins with the frozen direction, layers and shapes" + listed(changed))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen-def")
    parser.add_argument("--eco-def")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files that give the SRAMs' class")
    parser.add_argument("--frozen-lef")
    parser.add_argument("--eco-lef")
    args = parser.parse_args()
    defs = args.frozen_def and args.eco_def
    lefs = args.frozen_lef and args.eco_lef
    if not (defs or lefs) or (defs and not args.lef):
        parser.error("give --frozen-def, --eco-def and --lef, or --frozen-lef and --eco-lef, or both")

    report = Report()
    if defs:
        compare_defs(report, args.frozen_def, args.eco_def, args.lef)
    if lefs:
        compare_lefs(report, args.frozen_lef, args.eco_lef)
    print(f"{report.failures} failed" if report.failures else "the ECO keeps the frozen floorplan")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Floorplan and scan targets of the placed engine partition."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import signoff_goals  # noqa: E402
import spare_check  # noqa: E402
from flow_config import read_config  # noqa: E402

UTILIZATION_PCT = (49.0, 55.0)
ASPECT = (0.9, 1.1)
CHANNEL_UM = (18.0, 22.0)
ROUTING_LAYERS = ("M2", "M6")
MIDDLE_TOLERANCE = 0.02
CHANNEL_TOLERANCE_UM = 0.06
ROW_HEIGHT_UM = 0.27

# DEF orientation names of R0, MY, MX and R180
R0, MY, MX, R180 = "N", "FN", "FS", "S"


def read_lef(paths):
    """Size, class and pin directions of each macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None, "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = (None, "SIGNAL")
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = (words[1], masters[name]["pins"][pin][1])
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin] = (masters[name]["pins"][pin][0], words[1])
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    """Die, components, pins and signal nets of a DEF file."""
    design = {"components": {}, "pins": {}, "nets": {}}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif stripped.split(" ")[0] in ("COMPONENTS", "PINS", "NETS"):
                section = stripped.split(" ")[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        body, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
            if match:
                name, master, status, x, y, orientation = match.groups()
                design["components"][name] = (master, status, float(x), float(y), orientation)
            elif body.startswith("- "):
                name, master = body.split()[1:3]
                design["components"][name] = (master, "UNPLACED", 0.0, 0.0, "N")
        elif section == "PINS":
            name = body.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", body)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", body)
            special = "+ SPECIAL" in body
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "place": (float(place.group(1)), float(place.group(2))) if place else None,
                "special": special,
            }
        elif section == "NETS":
            # Connections only, not the points of routed wires
            name = body.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", body.split(" + ")[0])
    return design


def expand_order(order, pins):
    """Pins in the configured order, each bus from its top bit down."""
    expanded = []
    for entry in order:
        ranged = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
        name, top, bottom = (ranged.group(1), int(ranged.group(2)), int(ranged.group(3))) if ranged else (entry, None, None)
        bits = []
        for pin in pins:
            match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)
            if match and (top is None or bottom <= int(match.group(1)) <= top):
                bits.append((int(match.group(1)), pin))
        if bits:
            expanded += [pin for _, pin in sorted(bits, reverse=True)]
        elif name in pins:
            expanded.append(name)
        else:
            expanded.append(None)
    return expanded


def goal_checks(goals, figure, figures):
    try:
        return signoff_goals.goal_checks(goals, figure, figures)
    except ValueError as error:
        raise SystemExit(f"FAIL  goals: {error}")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--goals", help="sign-off configuration whose die area and aspect goals the die must meet")
    parser.add_argument("--utilization", nargs=2, type=float, metavar=("MIN", "MAX"), default=UTILIZATION_PCT,
                        help="utilization window in percent; with --goals a die at its largest area may exceed it")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="spare groups (spare_NNN) or cells, one a line, that an ECO has used: "
                             "left out of the tie and load checks")
    args = parser.parse_args()

    report = Report()
    settings = read_config(args.config)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    components = design["components"]
    print(f"read {len(components)} components, {len(design['pins'])} pins, {len(design['nets'])} nets")
    report.check(components and design["pins"] and design["nets"] and "die" in design,
                 "the DEF holds a die, components, pins and nets")

    # Die and core from the flow's settings against the DEF
    die = [value / dbu for value in design["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    configured_die = [float(v) for v in settings["DIE_AREA"].split()]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    report.check(all(abs(a - b) < 0.001 for a, b in zip(die, configured_die)),
                 f"die {die_width:.2f} x {die_height:.2f} um as configured")
    aspect = die_width / die_height
    report.check(ASPECT[0] <= aspect <= ASPECT[1], f"aspect {aspect:.3f} within {ASPECT[0]} to {ASPECT[1]}")

    # Die area and aspect against the level's sign-off goals
    area_limit = None
    if args.goals:
        goals, missing = signoff_goals.read_goals(args.goals)
        report.check(not missing, f"goals read from {args.goals} and its includes"
                     + (f" (missing: {' '.join(missing)})" if missing else ""))
        figures = {"die_width_um": die_width, "die_height_um": die_height, "die_area_um2": die_width * die_height}
        for figure, digits in (("die_area_um2", 0), ("aspect", 3)):
            checks = goal_checks(goals, figure, figures)
            passed = bool(checks) and all((low is None or value >= low) and (high is None or value <= high)
                                          for value, low, high in checks)
            text = ", ".join(f"{value:.{digits}f} against {low} to {high}" for value, low, high in checks)
            report.check(passed, f"{figure} goal: {text or 'no goal set'}")
        highs = [high for value, low, high in goal_checks(goals, "die_area_um2", figures) if high is not None]
        area_limit = min(highs) if highs else None

    # Every instance placed, and of a known master
    unknown = sorted({c[0] for c in components.values() if c[0] not in masters})
    report.check(not unknown, "every master has a LEF" + (f" (missing: {' '.join(unknown[:5])})" if unknown else ""))
    unplaced = [name for name, c in components.items() if c[1] == "UNPLACED"]
    report.check(not unplaced, f"every instance placed ({len(unplaced)} not)")

    # Utilization: standard cells without taps and fillers, plus macros, over the core
    cell_area = macro_area = 0.0
    for master, *_ in components.values():
        lef = masters.get(master)
        if not lef or not lef["size"]:
            continue
        area = lef["size"][0] * lef["size"][1]
        if lef["class"].startswith("BLOCK"):
            macro_area += area
        elif lef["class"] == "CORE":
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"      cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2")
    low, high = args.utilization
    # A die that cannot grow by one row in either direction without passing
    # the area goal stops there, and its higher utilization stands
    at_area_limit = area_limit is not None and min((die_width + ROW_HEIGHT_UM) * die_height,
                                                   die_width * (die_height + ROW_HEIGHT_UM)) > area_limit
    if at_area_limit and utilization > high:
        report.check(True, f"utilization {utilization:.1f}% over {high}%, with the die at the {area_limit} um2 goal")
    else:
        report.check(low <= utilization <= high, f"utilization {utilization:.1f}% within {low} to {high}%")

    # Routing layers of the partition
    report.check((settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) == ROUTING_LAYERS,
                 f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")

    # Pins: on the spine edge, on the pin layer, in the configured order, clock in the middle
    side = settings["PIN_SIDE"]
    layer = settings["PIN_LAYER"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    edge = {"east": die[2], "west": die[0], "north": die[3], "south": die[1]}[side]
    across = 0 if side in ("east", "west") else 1
    misplaced = []
    for name, pin in signal_pins.items():
        if pin["place"] is None or pin["layer"] != layer:
            misplaced.append(name)
        elif abs(pin["place"][across] / dbu - edge) > 0.1:
            misplaced.append(name)
    report.check(not misplaced, f"{len(signal_pins)} pins on the {side} edge on {layer}"
                 + (f" (not: {' '.join(sorted(misplaced)[:5])})" if misplaced else ""))
    supply_layers = {pin["layer"] for pin in design["pins"].values() if pin["special"]}
    report.check(supply_layers == {ROUTING_LAYERS[1]}, f"supply pins on {' '.join(sorted(supply_layers))}")

    order = expand_order(settings["PIN_ORDER"].split(), signal_pins)
    report.check(None not in order and sorted(order) == sorted(signal_pins),
                 "pin order names every port once")
    along = 1 - across
    positions = [signal_pins[name]["place"][along] for name in order if name in signal_pins and signal_pins[name]["place"]]
    descending = side in ("east", "west")
    in_order = all((a > b) if descending else (a < b) for a, b in zip(positions, positions[1:]))
    report.check(in_order, "pins follow the order " + ("north to south" if descending else "west to east"))
    middle_pin = signal_pins.get(settings["PIN_MIDDLE"])
    span = (die[3] - die[1]) if descending else (die[2] - die[0])
    centre = (die[1] + die[3]) / 2 if descending else (die[0] + die[2]) / 2
    offset = abs(middle_pin["place"][along] / dbu - centre) / span if middle_pin and middle_pin["place"] else 1.0
    report.check(offset <= MIDDLE_TOLERANCE, f"{settings['PIN_MIDDLE']} {offset * 100:.1f}% of the edge from its middle")

    # Macros: inside the core, apart, and oriented as planned
    macros = {name: c for name, c in components.items() if masters.get(c[0], {}).get("class", "").startswith("BLOCK")}
    boxes = {}
    for name, (master, status, x, y, orientation) in macros.items():
        width, height = masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
    outside = [n for n, b in boxes.items() if b[0] < core[0] - 1e-3 or b[1] < core[1] - 1e-3 or b[2] > core[2] + 1e-3 or b[3] > core[3] + 1e-3]
    report.check(not outside, f"{len(macros)} macros inside the core" + (f" (not: {' '.join(outside)})" if outside else ""))
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] - 1e-3 and boxes[b][0] < boxes[a][2] - 1e-3
                and boxes[a][1] < boxes[b][3] - 1e-3 and boxes[b][1] < boxes[a][3] - 1e-3]
    report.check(not overlaps, "no macros overlap")
    unfixed = [n for n, c in macros.items() if c[1] not in ("FIXED", "FIRM")]
    report.check(not unfixed, "every macro is fixed")

    banks = {}
    levels = {}
    for name, (master, status, x, y, orientation) in macros.items():
        bank = re.search(r"bank\\?\[(\d+)\\?\].*sram_(low|high)", name)
        level = re.match(r"u_level([12])\.", name)
        if master == "fakeram_256x128" and bank:
            banks.setdefault(int(bank.group(1)), {})[bank.group(2)] = name
        elif master == "fakeram7_64x256" and level:
            levels[int(level.group(1))] = name
        else:
            report.check(False, f"macro {name} has no planned place")
    plan = {}
    if "BANK_CHANNEL" in settings:
        configured = float(settings["BANK_CHANNEL"])
        channel_window = (configured - CHANNEL_TOLERANCE_UM, configured + CHANNEL_TOLERANCE_UM)
    else:
        channel_window = CHANNEL_UM
    for bank, halves in banks.items():
        lo, hi = halves.get("low"), halves.get("high")
        report.check(lo is not None and hi is not None, f"bank {bank} has a lo and a hi SRAM")
        if lo is None or hi is None:
            continue
        north_row = boxes[lo][1] >= (core[1] + core[3]) / 2
        plan[lo], plan[hi] = (R180, MX) if north_row else (MY, R0)
        channel = boxes[hi][0] - boxes[lo][2]
        report.check(channel_window[0] <= channel <= channel_window[1] and boxes[lo][1] == boxes[hi][1],
                     f"bank {bank}: lo west of hi across a {channel:.2f} um channel")
    for level, name in levels.items():
        plan[name] = R0
    wrong = [f"{n} is {macros[n][4]}" for n in plan if macros[n][4] != plan[n]]
    report.check(not wrong, "macro orientations as planned (south lo MY, hi R0; north flipped; node SRAMs R0)"
                 + (f" ({'; '.join(wrong)})" if wrong else ""))
    middle_y = (core[1] + core[3]) / 2
    north = sum(1 for halves in banks.values() for n in halves.values() if boxes[n][1] >= middle_y)
    south = sum(1 for halves in banks.values() for n in halves.values() if boxes[n][3] <= middle_y)
    report.check(north + south == 2 * len(banks) and abs(north - south) <= 2,
                 f"rule banks split north and south ({north // 2} and {south // 2})")
    bank_east = max((boxes[n][2] for halves in banks.values() for n in halves.values()), default=0)
    report.check(len(levels) == 2 and all(boxes[n][0] >= bank_east for n in levels.values()),
                 "node SRAMs east of the rule banks")

    # Spare groups, where the level asks for them
    spares = set()
    if "SPARE_REACH" in settings:
        def spare_report(passed, name, detail):
            report.check(passed, f"{name}: {detail}")

        layout = spare_check.layout_from_def(design, masters)
        spares = spare_check.check_spares(layout, settings, spare_report, dont_use=spare_check.read_dont_use(),
                                          used_file=args.used_spares)
    elif args.used_spares:
        report.check(False, "spare used list: the configuration asks for no spares")

    # Scan chains from scan_in[k] to scan_out[k], through buffers and inverters
    chains = int(settings["SCAN_CHAINS"])
    loads = {}
    drivers = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            loads.setdefault(net, []).append((instance, pin))
            drivers.setdefault((instance, pin), net)
    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    plain_flops = [n for n, c in components.items() if re.match(r"(DFF|ASYNC)", c[0]) and n not in spares]
    spare_flops = sum(1 for n in spares if re.match(r"(DFF|ASYNC)", components[n][0]))
    report.check(not plain_flops, f"{len(scan_flops)} scan flops, no other flops"
                 + (f" but {spare_flops} spares" if spares else ""))
    repeaters = re.compile(r"(CK)?(BUF|INV)|HB")
    visited = set()
    lengths = []
    for k in range(chains):
        start = f"scan_in[{k}]"
        net = drivers.get(("PIN", start))
        length = 0
        ended = False
        while net is not None and length <= len(scan_flops):
            successors = []
            frontier = [net]
            seen = set()
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in loads.get(current, []):
                    master = components.get(instance, ("",))[0]
                    if instance == "PIN":
                        if pin.startswith("scan_out["):
                            successors.append(("PIN", pin))
                    elif pin == "SI" and instance in scan_flops:
                        successors.append((instance, pin))
                    elif repeaters.match(master):
                        output = next((drivers[(instance, p)] for p in ("Y",) if (instance, p) in drivers), None)
                        if output:
                            frontier.append(output)
            if len(successors) != 1:
                break
            instance, pin = successors[0]
            if instance == "PIN":
                ended = pin == f"scan_out[{k}]"
                break
            if instance in visited:
                break
            visited.add(instance)
            length += 1
            net = drivers.get((instance, "QN"))
        lengths.append(length)
        report.check(ended and length > 0, f"chain {k}: {start} through {length} scan flops to scan_out[{k}]")
    report.check(len(visited) == len(scan_flops), f"{len(visited)} of {len(scan_flops)} scan flops on the chains")
    report.check(bool(lengths) and max(lengths) - min(lengths) <= 1, "chains balanced within one flop")

    print(f"{report.failures} failed" if report.failures else "all floorplan and scan targets met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

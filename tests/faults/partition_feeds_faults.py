#!/usr/bin/env python3
"""Faults that the partition feed point check must see"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts")
CHECK = os.path.join(SCRIPTS, "check_partition_feeds.py")
GENERATOR = os.path.join(SCRIPTS, "partition_sources.py")

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")

# Small layout on the released rules: 5.4 um a rail on M7 with a VDD strap on
# the spine's middle line, M6 straps 5.4 um apart, four partitions in R0 and MY
UNITS = 1000
PITCH = 5400
STRAP_WIDTH = 544
MARGIN = 1080
PARTITION = (22140, 16200)
SPINE = 3600
CHANNEL = 2160
VIA = "via6_7_544_288_4_7_78_78"


def partition_def():
    width, height = PARTITION
    lines = ["VERSION 5.8 ;", "DESIGN pce_engine ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {width} {height} ) ;", "SPECIALNETS 2 ;"]
    for net, first in (("VDD", 1977), ("VSS", 1593)):
        lines.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
        keyword = "+ ROUTED"
        for y in range(first, height, PITCH):
            lines.append(f"      {keyword} M6 288 + SHAPE STRIPE ( {MARGIN} {y} ) ( {width - MARGIN} {y} )")
            keyword = "NEW"
        lines.append("      ;")
    lines += ["END SPECIALNETS", "END DESIGN"]
    return lines


def top_def():
    width, height = PARTITION
    die_width = 2 * (MARGIN + width) + SPINE
    south = MARGIN + CHANNEL
    north = south + height + CHANNEL
    die_height = north + height + CHANNEL + MARGIN
    east = MARGIN + width + SPINE
    places = {"u_engine_ne": (east, north, "FN"), "u_engine_nw": (MARGIN, north, "N"),
              "u_engine_se": (east, south, "FN"), "u_engine_sw": (MARGIN, south, "N")}
    lines = ["VERSION 5.8 ;", "DESIGN pce_top ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {die_width} {die_height} ) ;", "VIAS 1 ;",
             f"    - {VIA} + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46"
             "  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;",
             "END VIAS", f"COMPONENTS {len(places)} ;"]
    for name, (x, y, orient) in sorted(places.items()):
        lines.append(f"    - {name} pce_engine + FIXED ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "SPECIALNETS 2 ;"]

    # Partition straps in top coordinates, for the vias
    partition_straps = {"VDD": [], "VSS": []}
    for x, y, orient in places.values():
        for net, first in (("VDD", 1977), ("VSS", 1593)):
            for local_y in range(first, height, PITCH):
                partition_straps[net].append((y + local_y, x + MARGIN, x + width - MARGIN))

    middle = die_width // 2
    half = STRAP_WIDTH // 2
    for net, offset in (("VDD", 0), ("VSS", PITCH // 2)):
        lines.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
        lines.append(f"      + ROUTED M6 288 + SHAPE STRIPE ( {MARGIN} {MARGIN + offset} ) "
                     f"( {die_width - MARGIN} {MARGIN + offset} )")
        first = (middle + offset) % PITCH
        for x in range(first, die_width - half, PITCH):
            if x < half:
                continue
            lines.append(f"      NEW M7 {STRAP_WIDTH} + SHAPE STRIPE ( {x} {MARGIN} ) ( {x} {die_height - MARGIN} )")
            for y, low, high in partition_straps[net]:
                overlap = (max(low, x - half), min(high, x + half))
                if overlap[0] < overlap[1]:
                    lines.append(f"      NEW M6 0 + SHAPE STRIPE ( {sum(overlap) // 2} {y} ) {VIA}")
        lines.append("      ;")
    lines += ["END SPECIALNETS", "END DESIGN"]
    return lines


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def m6_m7_vias(lines):
    vias = set()
    for line in lines:
        if line.startswith("END VIAS"):
            break
        words = line.split()
        if words[:1] == ["-"] and "LAYERS" in words:
            start = words.index("LAYERS") + 1
            if {"M6", "M7"} <= set(words[start:start + 3]):
                vias.add(words[1])
    return vias


def special_lines(lines):
    """M7 straps and M6-M7 vias of the supply nets, as line index, kind and net"""
    vias = m6_m7_vias(lines)
    inside = False
    net = None
    for index, line in enumerate(lines):
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            return
        if not inside:
            continue
        words = line.split()
        if words[:1] == ["-"] and len(words) > 1:
            net = words[1]
        elif "M7" in words and len(POINT.findall(line)) == 2:
            yield index, "strap", net
        elif words and words[-1] in vias:
            yield index, "via", net


def move_x(line, shift, east_of):
    def moved(match):
        x, y = match.groups()
        if x == "*" or (east_of is not None and int(x) <= east_of):
            return match.group(0)
        return f"( {int(x) + shift} {y} )"
    return POINT.sub(moved, line)


def shift_straps(lines, shift, east_of=None):
    """Move every M7 strap and M6-M7 via, or those east of a line, along x"""
    lines = list(lines)
    for index, _, _ in special_lines(lines):
        lines[index] = move_x(lines[index], shift, east_of)
    return lines


def die_middle(lines):
    for line in lines:
        if line.startswith("DIEAREA"):
            points = POINT.findall(line)
            return (int(points[0][0]) + int(points[1][0])) // 2
    raise SystemExit("FAIL  no DIEAREA in the top")


def place(lines, name, orient=None, remove=False):
    lines = list(lines)
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["-", name]:
            if remove:
                del lines[index]
            else:
                lines[index] = re.sub(r"\)\s+\w+\s*;", f") {orient} ;", line)
            return lines
    raise SystemExit(f"FAIL  no component {name} to change")


def crossing_in_top(lines, partition):
    """A VDD crossing in the middle of the south-west partition, in top coordinates"""
    for line in lines:
        words = line.split()
        if words[:2] == ["-", "u_engine_sw"]:
            x, y = (int(value) for value in POINT.findall(line)[0])
            break
    else:
        raise SystemExit("FAIL  no u_engine_sw in the top")
    straps = []
    for index, kind, net in special_lines(lines):
        if kind == "strap" and net == "VDD":
            straps.append(int(POINT.findall(lines[index])[0][0]))
    width, height = partition
    over = sorted(strap for strap in straps if x < strap < x + width)
    if not over:
        raise SystemExit("FAIL  no VDD strap over u_engine_sw")
    return over[len(over) // 2], y + height // 2


def drop_via(lines, partition):
    strap_x, middle_y = crossing_in_top(lines, partition)
    best = None
    for index, kind, net in special_lines(lines):
        if kind != "via" or net != "VDD":
            continue
        x, y = (int(value) for value in POINT.findall(lines[index])[0])
        if abs(x - strap_x) <= STRAP_WIDTH // 2 and (best is None or abs(y - middle_y) < best[0]):
            best = (abs(y - middle_y), index)
    if best is None:
        raise SystemExit("FAIL  no via on the chosen strap")
    return lines[:best[1]] + lines[best[1] + 1:]


def cut_strap(lines, partition):
    strap_x, middle_y = crossing_in_top(lines, partition)
    lines = list(lines)
    for index, kind, net in special_lines(lines):
        points = POINT.findall(lines[index])
        if kind == "strap" and net == "VDD" and int(points[0][0]) == strap_x:
            low = min(int(points[0][1]), int(points[1][1]))
            lines[index] = POINT.sub("", lines[index]).rstrip() + f" ( {strap_x} {low} ) ( {strap_x} {middle_y} )"
            return lines
    raise SystemExit("FAIL  no strap to cut")


def drop_net_straps(lines, net):
    lines = list(lines)
    inside = False
    kept = []
    for line in lines:
        words = line.split()
        if words[:1] == ["-"] and len(words) > 1:
            inside = words[1] == net
        if inside and "M7" in words and len(POINT.findall(line)) == 2:
            continue
        kept.append(line)
    return kept


def add_rect(lines):
    lines = list(lines)
    inside = False
    for index, line in enumerate(lines):
        inside = inside or line.startswith("SPECIALNETS")
        if inside and line.split()[:2] == ["-", "VDD"]:
            lines.insert(index + 1, "      + RECT M7 ( 0 0 ) ( 544 1000 )")
            return lines
    raise SystemExit("FAIL  no VDD special net")


def cut_before_end(lines):
    for index, line in enumerate(lines):
        if line.startswith("END SPECIALNETS"):
            return lines[:index - 3]
    raise SystemExit("FAIL  no END SPECIALNETS")


def generate(partition_path, pitch, first, out_path):
    run = subprocess.run([sys.executable, GENERATOR, "--def", partition_path, "--pitch", str(pitch),
                          "--first", str(first)], capture_output=True, text=True)
    if run.returncode != 0:
        raise SystemExit(f"FAIL  the generator stopped: {run.stderr.strip()}")
    with open(out_path, "w") as handle:
        handle.write(run.stdout)
    return run.stdout.splitlines()


def edit_points(lines, change):
    """Drop the first VDD point, add one beside it, or move every point to another layer"""
    edited = []
    for line in lines:
        if line.startswith("sources.VDD"):
            first = re.search(r'\["M6", (\S+), (\S+)\]', line)
            if change == "drop":
                line = line.replace(first.group(0) + ", ", "", 1)
            elif change == "add":
                x = float(first.group(1)) + 0.054
                line = line.replace(first.group(0), f'{first.group(0)}, ["M6", {x:.3f}, {first.group(2)}]', 1)
        if change == "layer":
            line = line.replace('"M6"', '"M5"')
        if change == "no_vss" and line.startswith("sources.VSS"):
            continue
        edited.append(line)
    return edited


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", help="folder for the faulty copies, kept after the run")
    parser.add_argument("--top-def", help="a built top that passes the check; without it a small layout is written")
    parser.add_argument("--def", dest="def_file", help="the partition's routed DEF")
    parser.add_argument("--sources", help="the partition's committed feed points")
    parser.add_argument("--pitch", type=float, default=PITCH / UNITS)
    parser.add_argument("--first", type=float)
    args = parser.parse_args()
    built = args.top_def is not None
    if built and not (args.def_file and args.sources and args.first is not None):
        raise SystemExit("FAIL  a built top needs --def, --sources and --first")

    work = args.work or tempfile.mkdtemp(prefix="partition_feeds_")
    os.makedirs(work, exist_ok=True)
    print(f"writing faulty copies to {work}", flush=True)

    # Take the built layouts, or write the small one and its points
    if built:
        top_path, partition_path, sources_path = args.top_def, args.def_file, args.sources
        pitch, first = args.pitch, args.first
        partition = None
        with open(partition_path) as handle:
            for line in handle:
                if line.startswith("DIEAREA"):
                    corners = [(int(x), int(y)) for x, y in POINT.findall(line)]
                    partition = (corners[1][0] - corners[0][0], corners[1][1] - corners[0][1])
                    break
        if partition is None:
            raise SystemExit(f"FAIL  {partition_path} has no DIEAREA")
    else:
        partition = PARTITION
        top_path = os.path.join(work, "top.def")
        partition_path = os.path.join(work, "partition.def")
        sources_path = os.path.join(work, "partition.sources.toml")
        write_lines(top_path, top_def())
        write_lines(partition_path, partition_def())
        pitch = PITCH / UNITS
        first = ((MARGIN + PARTITION[0] + SPINE // 2 - MARGIN) % PITCH) / UNITS
        generate(partition_path, pitch, first, sources_path)
    top = read_lines(top_path)
    points = read_lines(sources_path)

    # Plant a first crossing 0.648 um off, the difference between the
    # released and the compact top
    wrong_first = round(first - 0.648 if first >= 0.648 else first + 0.648, 3)
    wrong_pitch = round(pitch - 0.216, 3)
    step = 648
    middle = die_middle(top)
    cases = [
        ("original", None, None, None, "the feed points follow the top's M7 grid"),
        ("wrong_first", None, ("generate", pitch, wrong_first), (pitch, wrong_first), "FAIL  VDD crossings every"),
        ("options_only_wrong", None, None, (pitch, wrong_first), "FAIL  VDD crossings every"),
        ("wrong_pitch", None, ("generate", wrong_pitch, first), (wrong_pitch, first), "points off the grid"),
        ("straps_shifted", lambda: shift_straps(top, step), None, None, "points off the grid"),
        ("east_straps_shifted", lambda: shift_straps(top, step, middle), None, None, "in its own frame:"),
        ("ne_not_mirrored", lambda: place(top, "u_engine_ne", "N"), None, None, "in its own frame:"),
        ("via_missing", lambda: drop_via(top, partition), None, None, "have none"),
        ("strap_cut", lambda: cut_strap(top, partition), None, None, "points off the grid"),
        ("placement_missing", lambda: place(top, "u_engine_se", remove=True), None, None,
         "3 placements of pce_engine, 4 expected"),
        ("placement_turned", lambda: place(top, "u_engine_nw", "E"), None, None, "turns the top's straps"),
        ("vss_straps_missing", lambda: drop_net_straps(top, "VSS"), None, None, "no M7 straps or no"),
        ("unparsed_rect", lambda: add_rect(top), None, None, "unparsed line"),
        ("top_cut_short", lambda: cut_before_end(top), None, None, "ends before END SPECIALNETS"),
        ("point_missing", None, ("edit", "drop"), None, "crossings without a point"),
        ("point_extra", None, ("edit", "add"), None, "points off the grid"),
        ("points_on_m5", None, ("edit", "layer"), None, "is not on M6"),
        ("vss_points_missing", None, ("edit", "no_vss"), None, "has no sources.VSS"),
        ("top_missing", lambda: None, None, None, "is missing"),
    ]
    if not built:
        cases.append(("edge_crossing_noted", None, None, None, "note  VSS: 3 crossings"))

    passed = 0
    for name, plant_top, plant_points, options, expected in cases:
        case_top = top_path
        case_points = sources_path
        if plant_top is not None:
            case_top = os.path.join(work, f"{name}.top.def")
            lines = plant_top()
            if lines is not None:
                write_lines(case_top, lines)
        if plant_points is not None:
            case_points = os.path.join(work, f"{name}.sources.toml")
            if plant_points[0] == "generate":
                generate(partition_path, plant_points[1], plant_points[2], case_points)
            else:
                write_lines(case_points, edit_points(points, plant_points[1]))
        case_pitch, case_first = options or (pitch, first)
        run = subprocess.run([sys.executable, CHECK, "--top-def", case_top, "--def", partition_path,
                              "--sources", case_points, "--pitch", str(case_pitch), "--first", str(case_first)],
                             capture_output=True, text=True)
        output = run.stdout + run.stderr
        should_pass = name in ("original", "edge_crossing_noted")
        ok = (run.returncode == 0) == should_pass and expected in output
        passed += ok
        print(f"{'PASS' if ok else 'FAIL'}  {name}: exit {run.returncode}, "
              f"{'' if expected in output else 'not '}seen '{expected}'", flush=True)
        if not ok:
            print("\n".join("      " + line for line in output.splitlines()[-12:]), flush=True)
        elif case_top != top_path and os.path.exists(case_top) and built:
            os.remove(case_top)

    print(f"{passed} passed, {len(cases) - passed} failed")
    if not args.work:
        shutil.rmtree(work)
    return 0 if passed == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())

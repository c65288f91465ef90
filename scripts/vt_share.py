#!/usr/bin/env python3
"""SLVT share of the cells, per level and in total."""

import argparse
import collections
import re
import sys

# The specification's limit
SLVT_LIMIT_PCT = 32.0

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|SRAM|L|R)$")
SRAM_MACRO = re.compile(r"^(fakeram|fakeregfile)\w*$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_NAMES = {"TAPCELL": "tap", "FILLER": "fill", "DECAP": "decap"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "genvar"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class Unreadable(Exception):
    pass


def read_verilog(path):
    """Masters of every module's instances, by module."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    problems = []
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1).lstrip("\\"), match.group(2)
        header = re.match(r"\s*(?:#\s*\(.*?\)\s*)?(?:\(.*?\))?\s*;", body, flags=re.S)
        if not header:
            raise Unreadable(f"{path}: header of module {name} not understood")
        masters = collections.Counter()
        for statement in body[header.end():].split(";"):
            statement = " ".join(statement.split())
            if not statement or statement.split()[0] in DECLARATIONS:
                continue
            instance = re.match(r"(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?" + IDENTIFIER + r"\s*(?:\[[^\]]*\]\s*)?\(",
                                statement)
            if instance:
                masters[instance.group(1).lstrip("\\")] += 1
            else:
                problems.append(statement[:80])
        modules[name] = masters
    if problems:
        raise Unreadable(f"{path}: {len(problems)} statements not understood, first: {problems[0]}")
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


def read_def(path):
    """Masters of the components, under the design's name."""
    design = None
    declared = None
    masters = collections.Counter()
    parsed = 0
    inside = False
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if not inside:
            if stripped.startswith("DESIGN "):
                design = stripped.split()[1]
            elif stripped.startswith("COMPONENTS "):
                declared = int(stripped.split()[1])
                inside = True
            continue
        if stripped.startswith("END COMPONENTS"):
            inside = False
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        words, statement = statement.split(), ""
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: component not understood: {' '.join(words)[:80]}")
        masters[words[2]] += 1
        parsed += 1
    if design is None or declared is None:
        raise Unreadable(f"{path}: no DESIGN or COMPONENTS section")
    if parsed != declared:
        raise Unreadable(f"{path}: {parsed} components read, {declared} declared")
    return {design: masters}


def leaf_masters(modules, name, trail=()):
    """Leaf masters under a module, its submodules expanded."""
    if name in trail:
        raise Unreadable(f"module {name} instantiates itself")
    leaves = collections.Counter()
    for master, count in modules[name].items():
        if master in modules:
            for leaf, inner in leaf_masters(modules, master, trail + (name,)).items():
                leaves[leaf] += count * inner
        else:
            leaves[master] += count
    return leaves


def classify(masters, levels):
    """Cells by flavour, and what is left out of the count."""
    counts = collections.Counter()
    unknown = collections.Counter()
    for master, count in masters.items():
        cell = CELL.match(master)
        physical = PHYSICAL.match(master)
        if master in levels:
            counts["block " + master] += count
        elif SRAM_MACRO.match(master):
            counts["SRAM macro"] += count
        elif cell and physical:
            counts[PHYSICAL_NAMES[physical.group(1)]] += count
        elif cell:
            counts[FLAVOURS[cell.group(2)]] += count
        else:
            unknown[master] += count
    return counts, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "FILE"), required=True,
                        help="a level's design and its netlist (.v) or DEF; the first is the top")
    args = parser.parse_args()

    names = [name for name, _ in args.level]
    failures = 0
    counts = {}
    print("cells left out of the count: SRAM macros, tap, fill and decap cells")
    for name, path in args.level:
        try:
            modules = read_def(path) if path.endswith(".def") else read_verilog(path)
            if name not in modules:
                raise Unreadable(f"{path} holds no design {name}")
            counts[name], unknown = classify(leaf_masters(modules, name), names)
        except (OSError, Unreadable) as error:
            print(f"FAIL  {name}: {error}")
            return 1
        print(f"read {name} from {path}")
        if unknown:
            print(f"FAIL  {name}: {sum(unknown.values())} instances of unknown masters, "
                  f"such as {', '.join(sorted(unknown)[:5])}")
            failures += 1

    # Copies of each level: one top, each partition as often as the top holds it
    top = names[0]
    copies = {top: 1}
    for name in names[1:]:
        copies[name] = counts[top]["block " + name]
        if copies[name] == 0:
            print(f"FAIL  {name} is not instantiated in {top}")
            failures += 1

    # Table of the levels and the total
    columns = list(FLAVOURS.values())
    rows = [(name, copies[name], counts[name]) for name in reversed(names)]
    total = collections.Counter()
    for name, count, cells in rows:
        for column in columns:
            total[column] += count * cells[column]
    print(f"{'level':<12} {'copies':>6} {'cells':>8} " + " ".join(f"{c:>7}" for c in columns) + "  SLVT share")
    for name, count, cells in rows + [("total", None, total)]:
        size = sum(cells[c] for c in columns)
        share = 100.0 * cells["SLVT"] / size if size else 0.0
        left_out = ", ".join(f"{key} {value}" for key, value in sorted(cells.items()) if key not in columns)
        print(f"{name:<12} {'' if count is None else count:>6} {size:>8} "
              + " ".join(f"{cells[c]:>7}" for c in columns) + f"  {share:9.1f}%"
              + (f"   (left out: {left_out})" if left_out else ""))
        if size == 0:
            print(f"FAIL  {name} has no cells")
            failures += 1
            continue
        passed = share <= SLVT_LIMIT_PCT
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name}: SLVT {share:.1f}% of {size} cells, "
              f"limit {SLVT_LIMIT_PCT:.0f}%")

    print(f"{failures} failed" if failures else "SLVT share within the limit at every level")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

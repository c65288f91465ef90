#!/usr/bin/env python3
"""Switching activity of a bench window"""

import argparse
import json
import re
import sys


class SaifError(Exception):
    pass


def tokens(text):
    """Parentheses and atoms; a backslash keeps the next character in its atom."""
    atom = []
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\" and index + 1 < length:
            atom.append(text[index + 1])
            index += 2
            continue
        if char in "()" or char.isspace():
            if atom:
                yield "".join(atom)
                atom = []
            if char in "()":
                yield char
        else:
            atom.append(char)
        index += 1
    if atom:
        yield "".join(atom)


def parse(path):
    """Nested lists of a SAIF file, comments removed."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    stack = [[]]
    for token in tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise SaifError(f"{path}: unbalanced ')'")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        raise SaifError(f"{path}: not one complete SAIFILE")
    return stack[0][0]


def field(node, key):
    for item in node[1:]:
        if isinstance(item, list) and item and item[0] == key:
            return item
    raise SaifError(f"no {key} in {node[:2]}")


def counts(path, scope):
    """Duration, time scale and {(instance, net): (T1, TC)} below the scope."""
    saif = parse(path)
    duration = int(field(saif, "DURATION")[1])
    timescale = " ".join(field(saif, "TIMESCALE")[1:])
    node = saif
    for name in scope:
        matches = [item for item in node[1:] if isinstance(item, list) and item[:2] == ["INSTANCE", name]]
        if len(matches) != 1:
            raise SaifError(f"{path}: scope {'/'.join(scope)} has no single instance {name}")
        node = matches[0]
    table = {}

    def walk(instance, prefix):
        for item in instance[2:]:
            if not isinstance(item, list) or not item:
                raise SaifError(f"{path}: unparsed item {item!r} in {prefix or 'the scope'}")
            if item[0] == "INSTANCE":
                walk(item, prefix + (item[1],))
            elif item[0] == "NET":
                for net in item[1:]:
                    states = {entry[0]: int(entry[1]) for entry in net[1:]}
                    if "T1" not in states or "TC" not in states:
                        raise SaifError(f"{path}: net {net[0]} in {prefix} has no T1 or TC")
                    if states.get("TX", 0) or states.get("TZ", 0):
                        raise SaifError(f"{path}: net {net[0]} in {prefix} has unknown or floating time")
                    table[(prefix, net[0])] = (states["T1"], states["TC"])
            else:
                raise SaifError(f"{path}: unparsed entry {item[0]} in {prefix}")

    walk(node, ())
    return duration, timescale, table


def escaped(name):
    """Brackets escaped, as the timer's SAIF reader needs; other characters stay"""
    return re.sub(r"([\\\[\]()])", r"\\\1", name)


def bench_log(path):
    """FIGURE lines of a bench run that passed"""
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        sys.exit(f"power_saif: {error}")
    said = [line for line in lines if line.startswith("BENCH ")]
    if not said or said[-1] != "BENCH PASS" or "BENCH FAIL" in said:
        sys.exit(f"power_saif: {path} does not end with BENCH PASS")
    figures = {}
    for line in lines:
        if line.startswith("FIGURE "):
            parts = line.split()
            if len(parts) != 3:
                sys.exit(f"power_saif: {path}: unparsed line '{line}'")
            figures[parts[1]] = parts[2]
    return figures


def window(options):
    """The window's start and end in ns, by FIGURE name or as numbers"""
    with open(options.setup) as handle:
        names = json.load(handle)["window"]
    figures = bench_log(options.log)
    times = []
    for name in names:
        if isinstance(name, (int, float)):
            times.append(float(name))
        elif name in figures:
            times.append(float(figures[name]))
        else:
            sys.exit(f"power_saif: {options.log} prints no FIGURE {name}")
    if times[1] <= times[0]:
        sys.exit(f"power_saif: empty window {times[0]} to {times[1]} ns")
    print(f"{times[0]:g} {times[1]:g}")


def subtract(options):
    """The window as one SAIF file, from the runs up to its start and its end"""
    reference = bench_log(options.logs[0])
    for log in options.logs[1:]:
        if bench_log(log) != reference:
            sys.exit(f"power_saif: {log} prints other figures than {options.logs[0]}")
    scope = options.scope.split("/")
    try:
        start_time, start_scale, start = counts(options.start, scope)
        end_time, end_scale, end = counts(options.end, scope)
    except (SaifError, OSError, ValueError, IndexError) as error:
        sys.exit(f"power_saif: {error}")
    if start_scale != end_scale:
        sys.exit(f"power_saif: time scales differ ({start_scale}, {end_scale})")
    if set(start) != set(end):
        sys.exit("power_saif: the two runs traced different nets")
    duration = end_time - start_time
    if duration <= 0:
        sys.exit(f"power_saif: empty window ({start_time} to {end_time} {end_scale})")

    # Subtract the counts, which never run backwards in runs that agree
    result = {}
    for key, (high, toggles) in end.items():
        high -= start[key][0]
        toggles -= start[key][1]
        if toggles < 0 or high < 0 or high > duration:
            sys.exit(f"power_saif: {'/'.join(key[0] + (key[1],))} runs backwards between the two runs")
        result[key] = (high, toggles)

    # Nest the instances under the scope again
    tree = {}
    for (path, net), value in result.items():
        node = tree
        for name in scope + list(path):
            node = node.setdefault(name, {})
        node.setdefault(None, []).append((net, value))
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "power_saif")',
             "(DIVIDER / )", f"(TIMESCALE {end_scale})", f"(DURATION {duration})"]

    def emit(name, node, depth):
        indent = " " * depth
        lines.append(f"{indent}(INSTANCE {escaped(name)}")
        nets = node.get(None, [])
        if nets:
            lines.append(f"{indent} (NET")
            for net, (high, toggles) in sorted(nets):
                lines.append(f"{indent}  ({escaped(net)} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))")
            lines.append(f"{indent} )")
        for child in sorted(key for key in node if key is not None):
            emit(child, node[child], depth + 1)
        lines.append(f"{indent})")

    emit(scope[0], tree[scope[0]], 0)
    lines.append(")")
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    toggles = sum(value[1] for value in result.values())
    print(f"power_saif: {len(result)} nets, {toggles} toggles in {duration} {end_scale} below {options.scope}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("window", help=window.__doc__)
    command.add_argument("--setup", required=True, help="setup.json with the window's FIGURE names")
    command.add_argument("--log", required=True, help="log of the bench run")
    command.set_defaults(run=window)
    command = commands.add_parser("subtract", help=subtract.__doc__)
    command.add_argument("--start", required=True, help="SAIF counted up to the window's start")
    command.add_argument("--end", required=True, help="SAIF counted up to the window's end")
    command.add_argument("--scope", required=True, help="instance path of the design, such as pce_tb/dut/u_engine_nw")
    command.add_argument("--logs", nargs="+", required=True, help="logs of the runs, which must print the same figures")
    command.add_argument("--output", required=True)
    command.set_defaults(run=subtract)
    options = parser.parse_args()
    options.run(options)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Port budgets of a partition by port group and mode"""

import argparse
import csv
import fnmatch
import os
import re
import sys
import tomllib

DELAY = re.compile(r"(set_input_delay|set_output_delay) (-?[\d.eE+]+) (.*)")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]+)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")
PORTS = re.compile(r"\[get_ports \{([^}]+)\}\]\s*$")


def read_config(path, root):
    """The [[timing.port]] entries of a sign-off configuration and its includes"""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    entries = list(config.get("timing", {}).get("port", []))
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        entries += read_config(os.path.join(root, name), root)
    return entries


def read_delays(path):
    """{port: {"direction", "clock", "reference", "min", "max"}} from a written SDC"""
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = DELAY.match(line.strip())
            if not found:
                continue
            command, value, rest = found.groups()
            clock = CLOCK.search(rest)
            names = PORTS.search(rest)
            sides = [side for side in ("min", "max") if f"-{side}" in rest.split()]
            if not clock or not names or not sides:
                sys.exit(f"{path}:{number}: can't read '{line.strip()}'")
            reference = REFERENCE.search(rest)
            for name in names.group(1).split():
                port = ports.setdefault(name, {})
                port["direction"] = "input" if command == "set_input_delay" else "output"
                port["clock"] = clock.group(1)
                port["reference"] = reference.group(1) if reference else ""
                for side in sides:
                    port[side] = float(value)
    if not ports:
        sys.exit(f"{path}: no port delays")
    return ports


def bits(indices):
    """[7, 6, 5, 0] as '7:5,0'"""
    spans = []
    for index in sorted(indices, reverse=True):
        if spans and spans[-1][1] == index + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration with [[timing.port]]")
    parser.add_argument("--root", default=".", help="folder that the configuration's includes count from")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--time-unit-ns", type=float, required=True, help="time unit of the SDC")
    parser.add_argument("--label", required=True, help="the sources' names in the first line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"reading {args.config}")
    entries = read_config(args.config, args.root)
    if not entries:
        sys.exit(f"{args.config}: no [[timing.port]] entries")

    rows = []
    for item in args.sdc:
        mode, _, path = item.partition("=")
        print(f"reading {path} ({mode})")
        ports = read_delays(path)

        # Group the bits of each bus that share clock and figures
        groups = {}
        for name, port in ports.items():
            found = re.match(r"(.*)\[(\d+)\]$", name)
            bus, index = (found.group(1), int(found.group(2))) if found else (name, None)
            key = (bus, port["direction"], port["clock"], port.get("min"), port.get("max"))
            groups.setdefault(key, []).append(index)

        for (bus, direction, clock, low, high), indices in sorted(groups.items()):
            group = bus if indices == [None] else f"{bus}[{bits(indices)}]"

            # The specification's limits: a -min at most the first figure
            # and a -max at least the second, from every entry that matches
            matching = [entry for entry in entries
                        if (fnmatch.fnmatchcase(bus, entry["name"]) or
                            any(fnmatch.fnmatchcase(f"{bus}[{index}]", entry["name"]) for index in indices if index is not None))
                        and mode in entry.get("modes", [mode])]
            if not matching:
                sys.exit(f"{group} in {mode}: no [[timing.port]] entry matches")
            limits = [entry[f"{direction}_ns"] for entry in matching if f"{direction}_ns" in entry]
            if not limits:
                sys.exit(f"{group} in {mode}: no {direction}_ns limit")
            limit_min = min(limit[0] for limit in limits)
            limit_max = max(limit[1] for limit in limits)
            driver = next((entry["driver"] for entry in matching if "driver" in entry), "")
            load = next((entry["load_ff"] for entry in matching if "load_ff" in entry), "")

            def ns(value):
                return "" if value is None else f"{value * args.time_unit_ns:.3f}"

            rows.append([mode, group, direction, len(indices), clock, ns(low), ns(high),
                         f"{limit_min:.3f}", f"{limit_max:.3f}", driver, load])

    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Generated by flow/handoff/port_budgets.py from {args.label}\n")
        table = csv.writer(handle)
        table.writerow(["mode", "ports", "direction", "pins", "clock", "min_ns", "max_ns",
                        "limit_min_ns", "limit_max_ns", "driver", "load_ff"])
        table.writerows(rows)
    print(f"wrote {args.out}: {len(rows)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())

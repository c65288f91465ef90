#!/usr/bin/env python3
"""Power of a level split by group"""

import argparse
import collections
import fnmatch
import json
import os
import re
import sys

THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")


class SplitError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_instances(path):
    """{instance: (master, internal, switching, leakage, clock pin)} in W"""
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "internal_w", "switching_w", "leakage_w", "clock_pin_w"]:
            raise SplitError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                table[fields[0]] = (fields[1],) + tuple(float(value) for value in fields[2:])
            except ValueError:
                raise SplitError(f"{path}:{number}: unparsed line '{line.rstrip()}'") from None
    if not table:
        raise SplitError(f"{path} lists no instance")
    return table


def read_connections(path):
    masters, ports, pins = {}, {}, collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "master" and len(fields) == 6:
                clocks = dict(item.split("=") for item in fields[5].split(",") if item)
                masters[fields[1]] = {"type": fields[2], "buffer": fields[3] == "1",
                                      "inverter": fields[4] == "1", "clocks": clocks}
            elif fields[0] == "port" and len(fields) == 4:
                ports[unescape(fields[1])] = (fields[2], unescape(fields[3]))
            elif fields[0] == "pin" and len(fields) == 5:
                pins[unescape(fields[1])].append((fields[2], fields[3], unescape(fields[4])))
            else:
                raise SplitError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    return masters, ports, pins


def read_summary(path):
    summary = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise SplitError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            summary[fields[0]] = fields[1]
    return summary


def module_tree(sources):
    """{module: {instance: child module}} from the RTL, comments removed"""
    texts = {}
    for path in sources:
        with open(path) as handle:
            text = handle.read()
        texts[path] = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    children = {module: {} for module in modules}
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b\s*") if modules else None
    for text in texts.values():
        for match in re.finditer(r"^\s*module\s+(\w+)", text, re.M):
            owner = match.group(1)
            end = text.find("endmodule", match.end())
            body = text[match.end():end if end >= 0 else len(text)]
            for found in pattern.finditer(body):
                index = found.end()
                if body.startswith("#", index):
                    index = skip_parentheses(body, body.index("(", index))
                name = re.match(r"\s*(\w+)\s*\(", body[index:])
                if name:
                    children[owner][name.group(1)] = found.group(1)
    return children


def skip_parentheses(text, index):
    depth = 0
    while index < len(text):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    return index


def owner_module(name, top, children):
    """Module of the RTL that an instance's hierarchical name leads to, or None"""
    parts = name.split(".")[:-1]
    if not parts:
        return None
    module = top
    for part in parts:
        child = children.get(module, {}).get(re.sub(r"\[\d+\]$", "", part))
        if child:
            module = child
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--work", required=True, help="folder of the analysis")
    parser.add_argument("--reference", help="report.json of the sign-off, whose power_mw must match")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed difference, percent")
    options = parser.parse_args()
    try:
        run(options)
    except (SplitError, OSError, KeyError, ValueError) as error:
        sys.exit(f"power_split: FAIL: {error}")


def run(options):
    with open(options.setup) as handle:
        setup = json.load(handle)
    work = options.work
    print(f"power_split: {setup['level']}, test={setup['test']}, reading {work}")
    instances = read_instances(os.path.join(work, "instances.tsv"))
    masters, ports, pins = read_connections(os.path.join(work, "connections.tsv"))
    summary = read_summary(os.path.join(work, "analysis.txt"))

    # Activity must cover the pins, as in the sign-off's own rule
    pin_count = int(summary["pins"])
    annotated = int(summary["annotated"])
    if pin_count == 0 or annotated < 0.95 * pin_count:
        raise SplitError(f"only {annotated} of {pin_count} pins have activity from the bench")
    print(f"power_split: {annotated} of {pin_count} pins annotated from the window, {summary['parasitics']} parasitics")

    # Nets: drivers and loads
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (direction, net) in ports.items():
        (drivers if direction == "INPUT" else loads)[net].append(("port", name))
    for inst, terms in pins.items():
        for pin, direction, net in terms:
            if direction == "OUTPUT":
                drivers[net].append((inst, pin))
            elif direction == "INPUT":
                loads[net].append((inst, pin))
            else:
                raise SplitError(f"pin {inst}/{pin} has direction {direction}")

    def master_of(inst):
        return masters[instances[inst][0]] if inst in instances else None

    def outputs(inst):
        return [net for pin, direction, net in pins.get(inst, []) if direction == "OUTPUT"]

    def inputs(inst):
        return [(pin, net) for pin, direction, net in pins.get(inst, []) if direction == "INPUT"]

    def is_buffer(inst):
        master = master_of(inst)
        return bool(master) and (master["buffer"] or master["inverter"])

    macros = setup["macros"]
    spare = lambda inst: fnmatch.fnmatchcase(inst, setup["spare_pattern"])
    registers = {inst for inst in instances
                 if master_of(inst) and "register_clock" in master_of(inst)["clocks"].values()
                 and master_of(inst)["type"] != "BLOCK"}
    gates = {inst for inst in instances
             if master_of(inst) and master_of(inst)["clocks"] and inst not in registers
             and master_of(inst)["type"] != "BLOCK"}

    # Clock network: from every clock pin back through buffers, inverters
    # and clock gates, then forward through buffers and inverters on those
    # nets, which takes in the tree's dummy loads
    clock_cells = set()
    clock_nets = set()
    pending = []
    for inst in instances:
        master = master_of(inst)
        if master and not spare(inst):
            for pin, direction, net in pins.get(inst, []):
                if pin in master["clocks"]:
                    pending.append(net)
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for inst, pin in drivers.get(net, []):
            if inst == "port" or inst in clock_cells:
                continue
            if is_buffer(inst):
                clock_cells.add(inst)
                pending += [source for _, source in inputs(inst)]
            elif inst in gates:
                clock_cells.add(inst)
                pending += [source for gate_pin, source in inputs(inst) if gate_pin in master_of(inst)["clocks"]]
    pending = list(clock_nets)
    while pending:
        net = pending.pop()
        for inst, pin in loads.get(net, []):
            if inst != "port" and is_buffer(inst) and inst not in clock_cells and not spare(inst):
                clock_cells.add(inst)
                for output in outputs(inst):
                    clock_nets.add(output)
                    pending.append(output)

    # Sinks behind a buffer chain, for hold buffers
    def sinks(inst):
        found = []
        stack = list(outputs(inst))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if load != "port" and is_buffer(load):
                    stack += outputs(load)
                else:
                    found.append((load, pin))
        return found

    def scan_sink(load, pin):
        if load == "port":
            return any(fnmatch.fnmatchcase(pin, pattern) for pattern in setup["scan_ports"])
        return load in registers and pin == "SI"

    # Group each instance
    group_of = {}
    for inst, (master_name, internal, switching, leakage, clock_pin) in instances.items():
        master = masters.get(master_name)
        if master is None:
            group = "physical"
        elif master["type"] == "BLOCK":
            if master_name not in macros:
                raise SplitError(f"{inst} is a block ({master_name}) that the configuration does not name")
            group = macros[master_name]["kind"]
        elif spare(inst):
            group = "spare"
        elif inst in clock_cells:
            group = "clock_gate" if inst in gates else "clock_buffer"
        elif inst in registers:
            group = "register"
        elif fnmatch.fnmatchcase(inst, setup["hold_pattern"]) and is_buffer(inst):
            ends = sinks(inst)
            group = "hold_scan" if ends and all(scan_sink(*end) for end in ends) else "hold_functional"
        elif is_buffer(inst) and (any(load == "port" for net in outputs(inst) for load, _ in loads.get(net, []))
                                  or any(driver == "port" for _, net in inputs(inst)
                                         for driver, _ in drivers.get(net, []))):
            group = "port_buffer"
        elif internal or switching or leakage or master["buffer"] or master["inverter"] or outputs(inst):
            group = "logic"
        else:
            group = "physical"
        group_of[inst] = group

    # Units of the combinational logic: the RTL module of a named instance;
    # an unnamed one takes the most common unit of the cells it feeds, else
    # of the cells that feed it, else the level's own top module
    children = module_tree(setup["design_sources"])
    top = setup["top"]
    named = {}
    for inst, group in group_of.items():
        if group in ("sram", "partition", "physical"):
            continue
        module = owner_module(inst, top, children)
        if module:
            named[inst] = module
    forward = {}

    def fanout_unit(start):
        stack = [(start, False)]
        while stack:
            inst, expanded = stack.pop()
            if inst in forward:
                continue
            followers = [load for net in outputs(inst) for load, _ in loads.get(net, [])
                         if load != "port" and group_of.get(load) not in ("sram", "partition", "physical")]
            if not expanded:
                stack.append((inst, True))
                for load in followers:
                    if load not in named and load not in forward and load not in registers and load not in gates:
                        stack.append((load, False))
                continue
            votes = collections.Counter()
            for load in followers:
                unit = named.get(load) or forward.get(load)
                if unit:
                    votes[unit] += 1
            forward[inst] = votes.most_common(1)[0][0] if votes else None
        return forward[start]

    unit_of = {}
    for inst, group in group_of.items():
        if group == "logic":
            unit_of[inst] = named.get(inst) or fanout_unit(inst)
    for inst in [inst for inst, unit in unit_of.items() if unit is None]:
        votes = collections.Counter()
        for _, net in inputs(inst):
            for driver, _ in drivers.get(net, []):
                unit = named.get(driver) or unit_of.get(driver)
                if driver != "port" and unit:
                    votes[unit] += 1
        unit_of[inst] = votes.most_common(1)[0][0] if votes else top

    # Sum the groups in W. Cells give their internal and switching power to
    # their group and their leakage to their threshold voltage; SRAMs keep
    # their own leakage.
    totals = collections.OrderedDict()

    def add(key, value):
        totals[key] = totals.get(key, 0.0) + value

    counts = collections.Counter()
    units = collections.Counter()
    internal_sum = switching_sum = leakage_sum = 0.0
    for inst, (master_name, internal, switching, leakage, clock_pin) in instances.items():
        group = group_of[inst]
        internal_sum += internal
        switching_sum += switching
        leakage_sum += leakage
        counts[group] += 1
        if group == "sram":
            add("sram_internal", internal)
            add("sram_switching", switching)
            add("sram_leakage", leakage)
            if macros[master_name]["estimate_mw"] is None:
                raise SplitError(f"{inst}: no SRAM estimate for {master_name} in the configuration")
            add("sram_estimate", macros[master_name]["estimate_mw"] / 1000.0)
            continue
        if group == "partition":
            add("partition", internal + switching + leakage + macros[master_name]["power_mw"] / 1000.0)
            continue
        dynamic = internal + switching
        if group == "register":
            add("register_clock_pin", clock_pin)
            add("register_data", dynamic - clock_pin)
        elif group == "logic":
            add("logic", dynamic)
            units[unit_of[inst]] += dynamic
            counts["logic_" + unit_of[inst]] += 1
        else:
            add(group, dynamic)
        if leakage:
            threshold = THRESHOLD.search(master_name)
            if not threshold:
                raise SplitError(f"{inst}: no threshold voltage in master {master_name}")
            add("leakage_" + threshold.group(1), leakage)

    estimates = totals.get("sram_estimate", 0.0)
    partitions = totals.get("partition", 0.0)
    total = internal_sum + switching_sum + leakage_sum + estimates + sum(
        macros[instances[inst][0]]["power_mw"] / 1000.0 for inst in instances if group_of[inst] == "partition")
    split_sum = sum(totals.values())
    if abs(split_sum - total) > 1e-9 + 1e-9 * abs(total):
        raise SplitError(f"the groups add up to {split_sum * 1e3:.6f} mW, the total is {total * 1e3:.6f} mW")

    # Table
    rows = [
        ("SRAM estimates", "sram_estimate"),
        ("SRAM models, internal", "sram_internal"),
        ("SRAM models, switching", "sram_switching"),
        ("SRAM models, leakage", "sram_leakage"),
        ("partitions", "partition"),
        ("clock buffers and inverters", "clock_buffer"),
        ("clock gates", "clock_gate"),
        ("register clock pins", "register_clock_pin"),
        ("register data pins", "register_data"),
        ("hold buffers, scan links", "hold_scan"),
        ("hold buffers, functional paths", "hold_functional"),
    ]
    unit_rows = [(f"logic, {unit}", unit) for unit in sorted(units, key=lambda unit: -units[unit])]
    tail_rows = [
        ("spares", "spare"),
        ("port buffers", "port_buffer"),
        ("fill, taps and decaps", "physical"),
        ("leakage, LVT", "leakage_L"),
        ("leakage, RVT", "leakage_R"),
        ("leakage, SLVT", "leakage_SL"),
    ]
    width = max(len(label) for label, _ in rows + unit_rows + tail_rows) + 2
    lines = [f"Power of {setup['level']}, test={setup['test']}, {summary['parasitics']} parasitics",
             f"{'group':<{width}}{'mW':>10}{'share':>8}"]
    groups = []
    for label, key in rows + [(None, None)] + tail_rows:
        if label is None:
            for unit_label, unit in unit_rows:
                value = units[unit]
                groups.append({"group": unit_label, "mw": value * 1e3})
                lines.append(f"{unit_label:<{width}}{value * 1e3:10.3f}{100 * value / total:7.2f}%")
            continue
        value = totals.get(key, 0.0)
        groups.append({"group": label, "mw": value * 1e3})
        lines.append(f"{label:<{width}}{value * 1e3:10.3f}{100 * value / total:7.2f}%")
    lines.append(f"{'total':<{width}}{total * 1e3:10.3f}")
    lines.append(f"internal {internal_sum * 1e3:.3f} mW, switching {switching_sum * 1e3:.3f} mW, "
                 f"leakage {leakage_sum * 1e3:.3f} mW (Liberty), SRAM estimates {estimates * 1e3:.3f} mW, "
                 f"partitions {partitions * 1e3:.3f} mW")
    count_rows = [
        ("registers", counts["register"]), ("clock buffers and inverters", counts["clock_buffer"]),
        ("clock gates", counts["clock_gate"]), ("hold buffers, scan links", counts["hold_scan"]),
        ("hold buffers, functional paths", counts["hold_functional"]), ("port buffers", counts["port_buffer"]),
        ("spare cells", counts["spare"]), ("logic cells", counts["logic"]), ("SRAMs", counts["sram"]),
        ("partitions", counts["partition"]),
    ]
    lines.append("counts: " + ", ".join(f"{label} {value}" for label, value in count_rows))

    # Match against the sign-off's figure
    match = None
    if options.reference:
        with open(options.reference) as handle:
            figures = json.load(handle).get("figures", {})
        if "power_mw" not in figures:
            raise SplitError(f"{options.reference} has no power_mw")
        reference = float(figures["power_mw"])
        difference = 100.0 * (total * 1e3 - reference) / reference
        match = abs(difference) <= options.tolerance
        lines.append(f"sign-off power_mw {reference:.3f} mW, analysis {total * 1e3:.3f} mW, "
                     f"difference {difference:+.3f}% (limit {options.tolerance:g}%)")

        # The level's own cells and SRAM models too, which at a top are
        # about 1% of the total and would hide behind the partitions
        missing = [name for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw")
                   if name not in figures]
        if missing:
            raise SplitError(f"{options.reference} has no {', '.join(missing)}")
        own_reference = sum(float(figures[name])
                            for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
        own = (internal_sum + switching_sum + leakage_sum) * 1e3
        own_difference = 100.0 * (own - own_reference) / own_reference
        match = match and abs(own_difference) <= options.tolerance
        lines.append(f"sign-off cells and SRAM models {own_reference:.3f} mW, analysis {own:.3f} mW, "
                     f"difference {own_difference:+.3f}% (limit {options.tolerance:g}%)")
        for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"):
            if name in figures:
                lines.append(f"  sign-off {name} {float(figures[name]):.3f}")
        if partitions:
            count = counts["partition"]
            each = [macro["power_mw"] for macro in macros.values() if macro["kind"] == "partition"]
            lines.append(f"  partitions {count} x {each[0]:.3f} mW = {partitions * 1e3:.3f} mW")

    text = "\n".join(lines) + "\n"
    with open(os.path.join(work, "split.txt"), "w") as handle:
        handle.write(text)
    result = {"level": setup["level"], "test": setup["test"], "parasitics": summary["parasitics"],
              "total_mw": total * 1e3, "internal_mw": internal_sum * 1e3, "switching_mw": switching_sum * 1e3,
              "leakage_mw": leakage_sum * 1e3, "groups": groups, "counts": dict(count_rows),
              "pins": pin_count, "annotated": annotated,
              "match": None if match is None else ("pass" if match else "fail")}
    with open(os.path.join(work, "split.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    sys.stdout.write(text)
    if match is False:
        sys.exit(f"power_split: FAIL: {total * 1e3:.3f} mW (cells and SRAM models {own:.3f} mW) is not within "
                 f"{options.tolerance:g}% of the sign-off's {reference:.3f} mW ({own_reference:.3f} mW)")
    if match:
        print("power_split: PASS, within the limit of the sign-off's figure")


if __name__ == "__main__":
    main()

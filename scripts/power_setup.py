#!/usr/bin/env python3
"""Power analysis set-up of one level"""

import argparse
import glob
import json
import os
import re
import sys
import tomllib

KIT_VERILOG_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
THRESHOLDS = ("R", "L", "SL")


def fail(message):
    sys.exit(f"power_setup: {message}")


def load_config(root, path):
    """Sign-off configuration with its includes, the including file last."""
    merged = {}
    with open(os.path.join(root, path), "rb") as handle:
        config = tomllib.load(handle)
    for include in config.get("include", []):
        deep_merge(merged, load_config(root, include))
    deep_merge(merged, config)
    return merged


def deep_merge(into, extra):
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            deep_merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value


def build_path(options, name):
    """A file that the configuration names, with the patched tree in place of
    build/eco and the analysed build in place of build"""
    if name.startswith("build/eco/"):
        return os.path.join(options.tree, name[len("build/eco/"):])
    if name.startswith("build/"):
        return os.path.join(options.build, name[len("build/"):])
    return os.path.join(options.root, name)


def edgeless_copy(source, out):
    """A macro's Liberty view whose output arcs have no clock edge.

    With the edge the timer drops the SAIF figures of the cells behind the
    macro's outputs (the hold buffers before the read data registers).
    Power tables and leakage stay.
    """
    with open(source) as handle:
        text = handle.read()
    changed, count = re.subn(r"timing_type\s*:\s*rising_edge\s*;", "timing_type : combinational;", text)
    if count == 0:
        fail(f"{source} has no rising_edge arc to change")
    copy = os.path.join(out, os.path.basename(source))
    with open(copy, "w") as handle:
        handle.write(f"/* {source} with its output arcs made combinational by scripts/power_setup.py */\n")
        handle.write(changed)
    return copy


def declares(path, module):
    with open(path) as handle:
        return re.search(rf"^\s*module\s+{re.escape(module)}\b", handle.read(), re.M) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="checkout whose sign-off configuration and bench are used")
    parser.add_argument("--build", required=True, help="build folder whose layouts are analysed")
    parser.add_argument("--tree", required=True, help="patched source tree that stands for build/eco")
    parser.add_argument("--level", required=True)
    parser.add_argument("--test", required=True, help="bench case, such as workload")
    parser.add_argument("--netlist", required=True, help="gate-level netlist of the level")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--plusargs", default="", help="run arguments in place of the design file's")
    parser.add_argument("--window", default="", help="two FIGURE names or times in place of the configuration's")
    parser.add_argument("--partition", default="", help="split.json of the partition, for a level that holds it")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    options.root = root = os.path.abspath(options.root)
    options.build = os.path.abspath(options.build)
    options.tree = os.path.abspath(options.tree)
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)
    config = load_config(root, f"signoff/{options.level}.toml")
    with open(os.path.join(root, config["design"])) as handle:
        design = json.load(handle)
    bench = design["bench"]
    top = design["top"]

    # Bench case and its arguments, the first clock's period last
    if options.plusargs:
        plusargs = options.plusargs.split()
    else:
        entries = [entry for entry in bench["plusargs"] if f"+test={options.test}" in entry.split()]
        plusargs = entries[0].split() if entries else [f"+test={options.test}"]
    plusargs = [re.sub(r"=(build/\S+)", lambda match: "=" + build_path(options, match.group(1)), argument)
                for argument in plusargs]
    period_ns = design["clocks"][0]["period_ns"]
    plusargs.append(f"+period_ns={period_ns:g}")
    print(f"power_setup: {options.level}, bench {bench['top']} {' '.join(plusargs)}")

    # Window of the sustained stream, from the configuration's [power] table
    power = config.get("power", {})
    if options.window:
        window = options.window.split()
    else:
        window = [power.get("from_ns"), power.get("to_ns")]
    if len(window) != 2 or None in window:
        fail(f"signoff/{options.level}.toml names no window (power.from_ns and power.to_ns)")

    # Where the level sits in the bench
    instance = bench.get("instance")
    scope = [bench["top"]] + (instance.split(".") if instance else ["dut"])

    # Macros: SRAMs with their estimates, and hardened partitions
    macros = {}
    for macro in config.get("macro", []):
        name = macro["name"]
        if "report" in macro:
            if not options.partition:
                fail(f"{name} is a hardened partition: give its split.json (POWER_PARTITION)")
            with open(options.partition) as handle:
                partition = json.load(handle)
            if partition.get("match") == "fail":
                fail(f"{options.partition} missed the sign-off's figure, so it cannot stand for {name}")
            macros[name] = {"kind": "partition", "lef": build_path(options, macro["lef"]),
                            "lib": edgeless_copy(build_path(options, macro["lib"]["typical"]), out),
                            "power_mw": partition["total_mw"], "source": os.path.abspath(options.partition)}
            continue
        # A level that only simulates the SRAM, inside a partition's RTL,
        # has no estimate for it; the split stops if one is placed
        estimate = power.get("macro_mw", {}).get(name)
        lib = edgeless_copy(os.path.join(options.platform, "lib", "NLDM", f"{name}.lib"), out)
        macros[name] = {"kind": "sram", "lef": os.path.join(options.platform, "lef", f"{name}.lef"),
                        "lib": lib, "estimate_mw": None if estimate is None else float(estimate),
                        "model": [os.path.join(root, model) for model in macro.get("model", [])]}

    # Port drivers and loads of the first mode, the first matching entry a port
    mode = config["mode"][0]["name"]
    ports = [[entry["name"], entry["driver"], entry["load_ff"]]
             for entry in config.get("timing", {}).get("port", []) if mode in entry.get("modes", [mode])]
    if not ports:
        fail(f"no [[timing.port]] entry for mode {mode}")
    with open(os.path.join(out, "ports.tcl"), "w") as handle:
        handle.write("# Port drivers and loads, written by scripts/power_setup.py\n")
        handle.write(f"set power_port_rules {{{' '.join('{' + ' '.join(map(str, rule)) + '}' for rule in ports)}}}\n")

    # Kit models of the combinational cells at every threshold voltage
    models = []
    cell_dir = os.path.join(out, "cells")
    os.makedirs(cell_dir, exist_ok=True)
    for group in KIT_VERILOG_GROUPS:
        found = glob.glob(os.path.join(options.platform, "verilog", "stdcell", f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            fail(f"no single kit model file of group {group}")
        with open(found[0]) as handle:
            text = handle.read()
        for threshold in THRESHOLDS:
            path = os.path.join(cell_dir, f"{group}_{threshold}.v")
            with open(path, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            models.append(path)
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    models.append(os.path.join(project, "flow", "power", "sequential_cells.sv"))
    for macro in macros.values():
        models += macro.get("model", [])

    # Design and bench sources, with the netlist in place of the level's RTL
    sources = []
    for name in design["files"] + bench["files"]:
        path = build_path(options, name)
        if path not in sources:
            sources.append(path)
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    netlist_module = top
    if instance:
        # The partition netlist stands only at the bench's instance, under a
        # module name of its own; the other instances keep the RTL
        netlist_module = f"{top}_netlist"
        child = instance.split(".")[-1]
        pattern = re.compile(rf"^(\s*){re.escape(top)}(\s+(?:#\(.*\)\s*)?{re.escape(child)}\s*\()", re.M)
        hits = []
        for path in sources:
            with open(path) as handle:
                text = handle.read()
            if len(pattern.findall(text)) > 0:
                hits.append((path, text))
        if len(hits) != 1 or len(pattern.findall(hits[0][1])) != 1:
            fail(f"the instantiation of {top} {child} is not found exactly once in the sources")
        path, text = hits[0]
        copy = os.path.join(out, "bench_" + os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(pattern.sub(rf"\1{netlist_module}\2", text))
        sources[sources.index(path)] = copy
        print(f"power_setup: {instance} is the netlist ({os.path.basename(path)} rewritten)")
    else:
        own = [path for path in sources if declares(path, top)]
        if len(own) != 1:
            fail(f"module {top} is not declared in exactly one source")
        sources.remove(own[0])
        print(f"power_setup: the netlist replaces {os.path.basename(own[0])}")

    with open(os.path.join(out, "bench.f"), "w") as handle:
        handle.write(f"--top-module {bench['top']}\n--timescale {bench.get('timescale', '1ns/1ps')}\n")
        for path in models + [os.path.abspath(options.netlist)] + sources:
            handle.write(path + "\n")
    with open(os.path.join(out, "run.args"), "w") as handle:
        handle.write(" ".join(plusargs) + "\n")

    # Trace only the level, so that the SAIF files stay small
    with open(os.path.join(out, "trace.vlt"), "w") as handle:
        handle.write("`verilator_config\n")
        handle.write('tracing_off -scope "*"\n')
        handle.write(f'tracing_on -scope "{".".join(scope)}*"\n')

    scan_ports = []
    for entry in config.get("inserted", []):
        scan_ports += entry.get("ports", [])
    routing = config.get("routing", {})
    setup = {
        "level": options.level, "test": options.test, "top": top, "netlist_module": netlist_module,
        "bench_top": bench["top"], "scope": "/".join(scope), "plusargs": plusargs,
        "timescale": bench.get("timescale", "1ns/1ps"), "window": window, "macros": macros,
        "top_layer": routing.get("top_layer", ""), "mode": mode,
        "spare_pattern": "spare_[0-9][0-9][0-9]_*", "hold_pattern": "hold[0-9]*", "scan_ports": scan_ports,
        "design_sources": [build_path(options, name) for name in design["files"]],
    }
    with open(os.path.join(out, "setup.json"), "w") as handle:
        json.dump(setup, handle, indent=1)

    # Views at the typical corner, for the shell that runs OpenROAD
    lefs = [os.path.join(options.platform, "lef", "asap7_tech_1x_201209.lef")]
    libs = []
    for threshold in THRESHOLDS:
        lefs.append(os.path.join(options.platform, "lef", f"asap7sc7p5t_28_{threshold}_1x_220121a.lef"))
        for group in KIT_VERILOG_GROUPS + ("SEQ",):
            found = sorted(glob.glob(os.path.join(options.platform, "lib", "NLDM",
                                                  f"asap7sc7p5t_{group}_{threshold}VT_TT_nldm_2*.lib*")))
            if not found:
                fail(f"no typical Liberty of group {group} at {threshold}VT")
            libs.append(found[0])
    for macro in macros.values():
        lefs.append(macro["lef"])
        libs.append(macro["lib"])
    missing = [path for path in lefs + libs if not os.path.exists(path)]
    if missing:
        fail(f"missing views: {' '.join(missing)}")
    with open(os.path.join(out, "env.sh"), "w") as handle:
        handle.write("# Written by scripts/power_setup.py\n")
        for name, value in (("POWER_LEFS", " ".join(lefs)), ("POWER_LIBS", " ".join(libs)),
                            ("POWER_SCOPE", setup["scope"]), ("POWER_NETLIST_MODULE", netlist_module),
                            ("POWER_TOP_LAYER", setup["top_layer"]),
                            ("POWER_CLOCKS", " ".join(f"{clock['port']} {clock['period_ns']:g}"
                                                      for clock in design["clocks"]))):
            handle.write(f"export {name}='{value}'\n")
    print(f"power_setup: {len(models)} model files, {len(sources)} sources, scope {setup['scope']}, "
          f"window {window[0]} to {window[1]}, macros {', '.join(sorted(macros)) or 'none'}")


if __name__ == "__main__":
    main()

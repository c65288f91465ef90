# SRAM read check and its faults

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
METAL_PREFIX = "build/eco_metal/"
CHECK_FILE = "tb/pce_sram_read_check.sv"
ENGINES = 4
SUMMARY = re.compile(r"^SRAM read check: (\d+) reads checked \((\d+) row reads\) at (\d+) SRAMs, "
                     r"(\d+) of them read, (\d+) failed$")
CHECK_ERROR = re.compile(r"u_\w+_read_check\S*: (key|row) read register loaded, but (.*)$")

WRAPPERS = ["rtl/pce_sram_64x256.sv", "rtl/pce_sram_256x128.sv"]


def separate_gate_enable(enable):
    """Give each wrapper's gate an enable of its own, driven with the given signal"""
    edits = {}
    for path in WRAPPERS:
        edits[path] = [
            ("  input  logic         enable,\n",
             "  input  logic         enable,\n  input  logic         gate_enable,\n", 1),
            ("    .enable(enable),\n    .test_enable(test_enable),",
             "    .enable(gate_enable),\n    .test_enable(test_enable),", 1),
        ]
    for path, count in (("rtl/pce_engine_node_level.sv", 1), ("rtl/pce_engine_rule_bank.sv", 2)):
        edits[path] = [
            ("    .enable(key_valid_address | row_enable),\n",
             f"    .enable(key_valid_address | row_enable),\n    .gate_enable({enable}),\n", count),
        ]
    return edits


def wrapper_pin(old, new):
    return {path: [(old, new, 1)] for path in WRAPPERS}


# Each fault names the runs that must show it and the read check's words for it. The gate faults keep the
# macro's ce_in on the full enable, so the access is enabled but not clocked.
FAULTS = {
    "key_valid_only": (separate_gate_enable("key_valid_address"), ["+test=reads_metal", "+test=workload"],
                       "row read register loaded, but the SRAM clock did not rise in the cycle before"),
    "row_reads_lost": (separate_gate_enable("key_valid_address | (row_enable & row_write)"), ["+test=reads_metal"],
                       "row read register loaded, but the SRAM clock did not rise in the cycle before"),
    "write_on_read": (wrapper_pin("    .we_in(write),\n", "    .we_in(enable),\n"), ["+test=reads_metal"],
                      "read register loaded, but the SRAM was clocked with ce_in 1 and we_in 1"),
    "address_bit_flipped": (wrapper_pin("    .addr_in(address),\n", "    .addr_in(address ^ 1'b1),\n"),
                            ["+test=reads_metal"], "read register loaded, but the SRAM was clocked at address"),
}


def expected_srams(tree):
    with open(os.path.join(tree, "rtl", "pce_pkg.sv")) as stream:
        found = re.search(r"NUM_RULE_BANKS\s*=\s*(\d+)", stream.read())
    if not found:
        raise RuntimeError(f"no NUM_RULE_BANKS in {tree}/rtl/pce_pkg.sv")
    return ENGINES * (2 + 2 * int(found.group(1)))


def moved(text, tree):
    return text.replace(METAL_PREFIX, tree + "/")


def bench_runs(design, tree, extra):
    runs = [moved(plusargs, tree) for plusargs in design["bench"]["plusargs"]]
    tests = {plusargs.split()[0] for plusargs in runs}
    for plusargs in extra:
        if plusargs.split()[0] not in tests:
            runs.append(plusargs)
    return runs


def build(tree, design, folder, jobs):
    """Verilate the bench with the read check on the tree's sources"""
    models = sorted(os.path.join(tree, "sim", "models", name) for name in os.listdir(os.path.join(tree, "sim", "models"))
                    if name.endswith(".v"))
    sources = [moved(name, tree) for name in design["files"]]
    bench = [moved(name, tree) for name in design["bench"]["files"]] + [os.path.join(tree, CHECK_FILE)]
    for path in models + sources + bench:
        if not os.path.isfile(os.path.join(PROJECT, path)):
            print(f"sram read check: missing source {path}")
            return None
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "build.log")
    print(f"sram read check: building the bench on {tree} with {CHECK_FILE}, log {log}", flush=True)
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(jobs), "--top-module", design["bench"]["top"],
               "--Mdir", os.path.join(folder, "obj"), "-o", "bench"] + models + sources + bench
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=PROJECT, stdout=stream, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(folder, "obj", "bench")
    if status != 0 or not os.path.isfile(binary):
        print(f"sram read check: the build failed (exit {status}), see {log}")
        return None
    return binary


def run_case(binary, plusargs, period, folder):
    name = plusargs.split()[0].lstrip("+").replace("=", "_")
    log = os.path.join(folder, f"{name}.log")
    command = [binary] + plusargs.split() + [f"+period_ns={period}"]
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=PROJECT, stdout=stream, stderr=subprocess.STDOUT, timeout=600).returncode
    with open(log) as stream:
        lines = stream.read().splitlines()
    result = {"name": name, "status": status, "log": log, "summary": None,
              "errors": [line for line in lines if CHECK_ERROR.search(line)],
              "passed": "BENCH PASS" in lines and "BENCH FAIL" not in lines,
              "mismatches": [line for line in lines if line.startswith("MISMATCH")]}
    for line in lines:
        found = SUMMARY.match(line)
        if found:
            result["summary"] = [int(value) for value in found.groups()]
    return result


def check(options, design):
    tree = os.path.abspath(options.tree)
    srams = expected_srams(tree)
    binary = build(tree, design, os.path.join(options.work, "build"), options.jobs)
    if binary is None:
        return 1
    failed = 0
    table = []
    for plusargs in bench_runs(design, tree, options.run):
        print(f"sram read check: {plusargs}", flush=True)
        result = run_case(binary, plusargs, options.period, options.work)
        summary = result["summary"]
        problems = []
        if result["status"] != 0 or not result["passed"]:
            problems.append(f"the run failed (exit {result['status']})")
        if result["errors"]:
            problems.append(f"{len(result['errors'])} read check errors, first: {result['errors'][0]}")
        if summary is None:
            problems.append("no read check summary")
        else:
            reads, row_reads, bound, read, errors = summary
            if bound != srams:
                problems.append(f"the check is bound to {bound} SRAMs, expected {srams}")
            if read != bound:
                problems.append(f"{bound - read} SRAMs had no checked read")
            if errors:
                problems.append(f"{errors} reads failed")
            table.append((result["name"], reads, row_reads, read, bound))
        for problem in problems:
            print(f"  FAIL {problem}, log {result['log']}")
        if problems:
            failed += 1
        else:
            print(f"  {reads} reads checked, {row_reads} of them row reads, at {read} of {bound} SRAMs")

    # table of the counts
    print(f"{'run':<24} {'reads':>10} {'row reads':>10} {'SRAMs read':>11}")
    for name, reads, row_reads, read, bound in table:
        print(f"{name:<24} {reads:>10} {row_reads:>10} {read:>7} / {bound}")
    print(f"sram read check: {len(bench_runs(design, tree, options.run)) - failed} runs passed, {failed} failed")
    return 0 if failed == 0 else 1


def plant(tree, edits):
    for path, changes in edits.items():
        full = os.path.join(tree, path)
        with open(full) as stream:
            text = stream.read()
        for old, new, count in changes:
            if text.count(old) != count:
                raise RuntimeError(f"{path}: found {text.count(old)} of '{old.strip()}', expected {count}")
            text = text.replace(old, new)
        with open(full, "w") as stream:
            stream.write(text)
        print(f"  planted in {path}")


def faults(options, design):
    tree = os.path.abspath(options.tree)
    passed = 0
    failed = 0
    for name, (edits, runs, expect) in FAULTS.items():
        print(f"sram read check fault {name}, expecting '{expect}'", flush=True)

        # copy the tree and plant the fault
        folder = os.path.join(options.work, name)
        copy = os.path.join(folder, "tree")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        shutil.copytree(tree, copy)
        try:
            plant(copy, edits)
        except RuntimeError as error:
            print(f"sram read check fault {name}: {error}")
            failed += 1
            continue
        binary = build(copy, design, os.path.join(folder, "build"), options.jobs)
        if binary is None:
            failed += 1
            continue

        # caught only where the read check itself reports the lost clock
        chosen = [plusargs for plusargs in bench_runs(design, copy, []) if plusargs.split()[0] in runs]
        if len(chosen) != len(runs):
            print(f"sram read check fault {name}: {design['bench']['plusargs']} lacks one of {runs}")
            failed += 1
            continue
        for plusargs in chosen:
            result = run_case(binary, plusargs, options.period, folder)
            first_mismatch = result["mismatches"][0] if result["mismatches"] else "none"
            print(f"  {plusargs}: exit {result['status']}, {'BENCH PASS' if result['passed'] else 'no BENCH PASS'}, "
                  f"{len(result['mismatches'])} bench mismatches before the stop (first: {first_mismatch})")
            expected = [line for line in result["errors"] if expect in line]
            for line in result["errors"][:3]:
                print(f"    {line.strip()}")
            if result["status"] != 0 and not result["passed"] and expected:
                print(f"  {plusargs}: caught by the read check, log {result['log']}")
                passed += 1
            else:
                print(f"  {plusargs}: NOT caught by the read check, log {result['log']}")
                failed += 1
    print(f"sram read check faults: {passed} runs caught, {failed} not")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="SRAM read check on the low-power revision, and its faults")
    parser.add_argument("mode", choices=["check", "faults"])
    parser.add_argument("--tree", required=True, help="the revision's patched source tree")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="designs/pce_top_compact_metal.json")
    parser.add_argument("--run", action="append", default=[], help="a bench run beyond the design's list")
    parser.add_argument("--period", help="clk period in ns, by default the design's first clock")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    options.work = os.path.abspath(options.work)
    if shutil.which("verilator") is None:
        print("sram read check: verilator not found")
        return 1
    if not os.path.isfile(os.path.join(options.tree, CHECK_FILE)):
        print(f"sram read check: no {CHECK_FILE} in {options.tree}")
        return 1
    with open(os.path.join(PROJECT, options.design)) as stream:
        design = json.load(stream)
    if options.period is None:
        options.period = f"{design['clocks'][0]['period_ns']:g}"
    if options.mode == "check":
        return check(options, design)
    return faults(options, design)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Planted faults of the power split"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

SPLIT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "power_split.py")


def split(setup, work, reference):
    command = [sys.executable, SPLIT, "--setup", setup, "--work", work]
    if reference:
        command += ["--reference", reference]
    run = subprocess.run(command, capture_output=True, text=True)
    last = (run.stderr.strip() or run.stdout.strip()).splitlines()[-1:] or [""]
    return run.returncode, last[0]


def copy_work(work, target, names):
    """Copy the finished analysis' files, keeping their dates for make"""
    os.makedirs(target, exist_ok=True)
    for name in names:
        source = os.path.join(work, name)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(target, name), copy_function=shutil.copy2, dirs_exist_ok=True)
        else:
            os.makedirs(os.path.dirname(os.path.join(target, name)), exist_ok=True)
            shutil.copy2(source, os.path.join(target, name))


def scaled_spef(source, target, factor):
    """A SPEF whose capacitances are all multiplied by factor"""
    section = None
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            if line.startswith("*D_NET"):
                parts = line.split()
                parts[2] = f"{float(parts[2]) * factor:g}"
                line = " ".join(parts) + "\n"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*") and not line.startswith("*CAP"):
                section = None if re.match(r"\*(RES|END|CONN|D_NET)", line) else section
            elif section == "cap" and line.strip():
                parts = line.split()
                parts[-1] = f"{float(parts[-1]) * factor:g}"
                line = " ".join(parts) + "\n"
            writing.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of a finished analysis of the sustained workload")
    parser.add_argument("--faults", required=True, help="folder for the faults' files")
    parser.add_argument("--reference", required=True, help="report.json of the sign-off")
    parser.add_argument("--spef", required=True, help="the sign-off's typical SPEF")
    parser.add_argument("--make", required=True, help="make command that runs the analysis of this level")
    options = parser.parse_args()

    work = os.path.abspath(options.work)
    faults = os.path.abspath(options.faults)
    shutil.rmtree(faults, ignore_errors=True)
    os.makedirs(faults)
    setup = os.path.join(work, "setup", "setup.json")
    with open(options.reference) as handle:
        report = json.load(handle)
    passed = 0
    cases = 0

    def judge(name, status, message, expect_fail=True):
        nonlocal passed, cases
        cases += 1
        ok = (status != 0) == expect_fail
        passed += ok
        outcome = "caught" if expect_fail else "passes"
        print(f"{'PASS' if ok else 'FAIL'} {name}: exit {status}, {outcome if ok else 'NOT ' + outcome}: {message}",
              flush=True)

    # The analysis as built must pass. The checks run on a copy, since the
    # split writes its tables beside its inputs.
    tables = ["instances.tsv", "connections.tsv", "analysis.txt"]
    copy = os.path.join(faults, "as_built")
    copy_work(work, copy, tables)
    status, message = split(setup, copy, options.reference)
    judge("as built", status, message, expect_fail=False)

    # A reference figure 2% above the sign-off's
    planted = os.path.join(faults, "reference_high.json")
    wrong = json.loads(json.dumps(report))
    wrong["figures"]["power_mw"] *= 1.02
    with open(planted, "w") as handle:
        json.dump(wrong, handle)
    judge("reference 2% high", *split(setup, copy, planted))

    # A report that is missing, and one without the figure
    judge("no report", *split(setup, copy, os.path.join(faults, "missing.json")))
    planted = os.path.join(faults, "reference_without_power.json")
    wrong = json.loads(json.dumps(report))
    del wrong["figures"]["power_mw"]
    with open(planted, "w") as handle:
        json.dump(wrong, handle)
    judge("no power_mw in the report", *split(setup, copy, planted))

    # An unparsed line in the instance table, and one missing table
    target = os.path.join(faults, "unparsed")
    copy_work(work, target, tables)
    with open(os.path.join(target, "instances.tsv"), "a") as handle:
        handle.write("hold1\tBUFx2_ASAP7_75t_R\tnan?\t0\t0\t0\n")
    judge("unparsed line in instances.tsv", *split(setup, target, options.reference))
    os.remove(os.path.join(target, "instances.tsv"))
    judge("no instances.tsv", *split(setup, target, options.reference))

    # The analysis again with a wrong SPEF (every capacitance doubled) and
    # with the activity of another engine, through the make rule itself
    kept = ["setup", "netlist.v", "obj/bench", "window.saif", "figures.log"]
    spef = os.path.join(faults, "doubled.spef")
    print("power_split_faults: writing a SPEF with doubled capacitances", flush=True)
    scaled_spef(options.spef, spef, 2.0)
    target = os.path.join(faults, "doubled_spef")
    copy_work(work, target, kept)
    command = shlex.split(options.make) + [f"POWER_OUT={target}", f"POWER_SPEF={spef}", "power-split"]
    print(f"power_split_faults: {' '.join(command[-3:])}", flush=True)
    run = subprocess.run(command, capture_output=True, text=True)
    last = [line for line in (run.stdout + run.stderr).splitlines() if "power_split:" in line][-1:] or ["no message"]
    judge("SPEF with doubled capacitances", run.returncode, last[0])

    target = os.path.join(faults, "other_engine")
    copy_work(work, target, kept)
    with open(os.path.join(target, "window.saif")) as handle:
        text = handle.read()
    instance = json.load(open(setup))["scope"].split("/")[-1]
    other = "u_engine_ne" if instance != "u_engine_ne" else "u_engine_nw"
    text = text.replace(f"(INSTANCE {instance}\n", f"(INSTANCE {other}\n", 1)
    with open(os.path.join(target, "window.saif"), "w") as handle:
        handle.write(text)
    shutil.copystat(os.path.join(work, "window.saif"), os.path.join(target, "window.saif"))
    command = shlex.split(options.make) + [f"POWER_OUT={target}", "power-split"]
    print(f"power_split_faults: activity of {other} in place of {instance}", flush=True)
    run = subprocess.run(command, capture_output=True, text=True)
    last = [line for line in (run.stdout + run.stderr).splitlines() if "power_split:" in line][-1:] or ["no message"]
    judge("activity of another engine", run.returncode, last[0])

    print(f"{passed} passed, {cases - passed} failed")
    sys.exit(0 if passed == cases else 1)


if __name__ == "__main__":
    main()

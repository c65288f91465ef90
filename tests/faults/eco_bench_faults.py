# Bench faults of the parity ECO

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
ECO_PREFIX = "build/eco/"


def header_field(lines, name):
    for line in lines:
        if line.startswith(name + ": "):
            return line[len(name) + 2:].strip()
    return ""


def relative(path):
    return os.path.relpath(os.path.abspath(path), PROJECT)


def moved(path, tree):
    return tree + "/" + path[len(ECO_PREFIX):] if path.startswith(ECO_PREFIX) else path


def write_design(design_file, tree, run, path):
    """The ECO top's design file on the copy, with the one run"""
    with open(design_file) as stream:
        design = json.load(stream)
    design["files"] = [moved(name, tree) for name in design["files"]]
    design["bench"]["files"] = [moved(name, tree) for name in design["bench"]["files"]]
    design["bench"]["data"] = ["tests/cases", tree + "/tests/cases"]
    design["bench"]["plusargs"] = [f"{run} +cases={tree}/tests/cases"]
    design["model"] = moved(design["model"], tree)
    with open(path, "w") as stream:
        json.dump(design, stream, indent=2)


def write_config(config_file, design_path, path):
    with open(config_file) as stream:
        text = stream.read()
    line = 'design = "designs/pce_top_eco.json"'
    if text.count(line) != 1:
        raise RuntimeError(f"{config_file} has no single line '{line}'")
    with open(path, "w") as stream:
        stream.write(text.replace(line, f'design = "{design_path}"'))


def run_fault(patch, options):
    name = os.path.splitext(os.path.basename(patch))[0]
    folder = os.path.join(options.work, name)
    with open(patch) as stream:
        lines = stream.read().splitlines()
    expect = header_field(lines, "expect")
    run = header_field(lines, "run")
    print(f"eco bench fault {name}: {run}, expecting '{expect}'", flush=True)
    if not lines or not lines[0].startswith("deliberate test bug") or not expect or not run.startswith("+test="):
        print(f"eco bench fault {name}: the patch needs 'deliberate test bug', 'run: +test=...' and 'expect:' lines")
        return False

    # copy the ECO tree and plant the fault
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    tree = os.path.join(folder, "eco")
    shutil.copytree(options.eco_src, tree)
    applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                              "-d", tree, "-i", os.path.abspath(patch)], capture_output=True, text=True)
    if applied.returncode != 0:
        print(f"eco bench fault {name}: the patch does not apply to {options.eco_src}\n{applied.stdout}{applied.stderr}")
        return False

    # sign-off of the bench alone, on the copy
    design_path = relative(os.path.join(folder, "design.json"))
    config_path = relative(os.path.join(folder, "pce_top_eco.toml"))
    write_design(os.path.join(PROJECT, options.design), relative(tree), run, os.path.join(PROJECT, design_path))
    write_config(os.path.join(PROJECT, options.config), design_path, os.path.join(PROJECT, config_path))
    out = relative(os.path.join(folder, "signoff"))
    log = os.path.join(folder, "signoff.log")
    print(f"eco bench fault {name}: bench on the faulty copy, log {log}", flush=True)
    with open(log, "w") as stream:
        status = subprocess.run(["signoff", "run", config_path, "--only", "bench", "-j", str(options.jobs),
                                 "--out", out], cwd=PROJECT, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        verdict = stream.read().splitlines()
    print("\n".join(verdict[-4:]))

    # caught only if the bench's own run failed with the expected line
    run_logs = sorted(glob.glob(os.path.join(PROJECT, out, "bench", f"run.{run.lstrip('+')},*.log")))
    run_text = ""
    for path in run_logs:
        with open(path) as stream:
            run_text += stream.read()
    for line in run_text.splitlines():
        if line.startswith("parity walk: bit") or line.startswith("BENCH"):
            print(f"  {line}")
    caught = status == 1 and verdict and verdict[-1].startswith("SIGNOFF FAIL") \
        and "\nBENCH FAIL" in "\n" + run_text and expect in run_text
    if caught:
        print(f"eco bench fault {name} caught as expected")
    else:
        print(f"eco bench fault {name} NOT caught (exit {status}, run logs {run_logs or 'missing'})")
    return caught


def main():
    parser = argparse.ArgumentParser(description="Bench faults of the parity ECO")
    parser.add_argument("--eco-src", required=True, help="the ECO's patched source tree")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="designs/pce_top_eco.json")
    parser.add_argument("--config", default="signoff/pce_top_eco.toml")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("patches", nargs="+")
    options = parser.parse_args()
    if shutil.which("signoff") is None:
        print("eco bench faults: signoff not found")
        return 1
    if not os.path.isdir(os.path.join(options.eco_src, "rtl")):
        print(f"eco bench faults: no ECO tree in {options.eco_src}")
        return 1
    passed = 0
    failed = 0
    for patch in options.patches:
        if run_fault(patch, options):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

# Bench faults of the reserved rule values

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
TREE_PREFIX = "build/eco_metal/"
CONFIG_LINE = 'design = "designs/pce_top_compact_metal.json"'
RUN = "+test=reserved"


def header_field(lines, name):
    for line in lines:
        if line.startswith(name + ": "):
            return line[len(name) + 2:].strip()
    return ""


def relative(path):
    return os.path.relpath(os.path.abspath(path), PROJECT)


def moved(path, tree):
    return tree + "/" + path[len(TREE_PREFIX):] if path.startswith(TREE_PREFIX) else path


def write_design(design_file, tree, path):
    """The metal top's design file on the copy, with the reserved run alone"""
    with open(design_file) as stream:
        design = json.load(stream)
    design["files"] = [moved(name, tree) for name in design["files"]]
    design["bench"]["files"] = [moved(name, tree) for name in design["bench"]["files"]]
    design["bench"]["data"] = [tree + "/tests/cases"]
    design["bench"]["plusargs"] = [f"{RUN} +cases={tree}/tests/cases"]
    design["model"] = moved(design["model"], tree)
    with open(path, "w") as stream:
        json.dump(design, stream, indent=2)


def write_config(config_file, design_path, path):
    with open(config_file) as stream:
        text = stream.read()
    if text.count(CONFIG_LINE) != 1:
        raise RuntimeError(f"{config_file} has no single line '{CONFIG_LINE}'")
    with open(path, "w") as stream:
        stream.write(text.replace(CONFIG_LINE, f'design = "{design_path}"'))


def run_bench(name, patch, options):
    """Copy the patched tree, plant the fault if one is given, and run the bench check on the copy alone. Returns
    the sign-off exit status, its last lines and the run's log."""
    folder = os.path.join(options.work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    tree = os.path.join(folder, "eco_metal")
    shutil.copytree(options.tree, tree)
    if patch:
        applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                  "-d", tree, "-i", os.path.abspath(patch)], capture_output=True, text=True)
        if applied.returncode != 0:
            print(f"{name}: the patch does not apply to {options.tree}\n{applied.stdout}{applied.stderr}")
            return None

    design_path = relative(os.path.join(folder, "design.json"))
    config_path = relative(os.path.join(folder, "pce_top_compact_metal.toml"))
    write_design(os.path.join(PROJECT, options.design), relative(tree), os.path.join(PROJECT, design_path))
    write_config(os.path.join(PROJECT, options.config), design_path, os.path.join(PROJECT, config_path))
    out = relative(os.path.join(folder, "signoff"))
    log = os.path.join(folder, "signoff.log")
    print(f"{name}: bench on the copy, log {log}", flush=True)
    with open(log, "w") as stream:
        status = subprocess.run(["signoff", "run", config_path, "--only", "bench", "-j", str(options.jobs),
                                 "--out", out], cwd=PROJECT, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        verdict = stream.read().splitlines()
    print("\n".join(verdict[-3:]))
    run_text = ""
    for path in sorted(glob.glob(os.path.join(PROJECT, out, "bench", f"run.{RUN.lstrip('+')},*.log"))):
        with open(path) as stream:
            run_text += stream.read()
    for line in run_text.splitlines():
        if line.startswith("BENCH") or line.startswith("MISMATCH"):
            print(f"  {line}")
            break
    return status, verdict, run_text


def run_control(options):
    """The copy without a fault must pass, or a caught fault proves nothing"""
    outcome = run_bench("control", None, options)
    if outcome is None:
        return False
    status, verdict, run_text = outcome
    passed = status == 0 and verdict and not verdict[-1].startswith("SIGNOFF FAIL") \
        and "\nBENCH PASS" in "\n" + run_text and "BENCH FAIL" not in run_text
    print("control passes" if passed else f"control does NOT pass (exit {status})")
    return passed


def run_fault(patch, options):
    name = os.path.splitext(os.path.basename(patch))[0]
    with open(patch) as stream:
        lines = stream.read().splitlines()
    expect = header_field(lines, "expect")
    run = header_field(lines, "run")
    print(f"{name}: expecting '{expect}'", flush=True)
    if not lines or not lines[0].startswith("deliberate test bug") or not expect or run != RUN:
        print(f"{name}: the patch needs 'deliberate test bug', 'run: {RUN}' and 'expect:' lines")
        return False
    outcome = run_bench(name, patch, options)
    if outcome is None:
        return False
    status, verdict, run_text = outcome

    # caught only if the run failed with the expected line
    caught = status == 1 and verdict and verdict[-1].startswith("SIGNOFF FAIL") \
        and "\nBENCH FAIL" in "\n" + run_text and expect in run_text
    print(f"{name} caught as expected" if caught else f"{name} NOT caught (exit {status})")
    return caught


def main():
    parser = argparse.ArgumentParser(description="Bench faults of the reserved rule values")
    parser.add_argument("--tree", required=True, help="the metal ECO's patched source tree")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="designs/pce_top_compact_metal.json")
    parser.add_argument("--config", default="signoff/pce_top_compact_metal.toml")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("patches", nargs="+")
    options = parser.parse_args()
    if shutil.which("signoff") is None:
        print("reserved bench faults: signoff not found")
        return 1
    if not os.path.isdir(os.path.join(options.tree, "rtl")):
        print(f"reserved bench faults: no patched tree in {options.tree}")
        return 1
    if not run_control(options):
        return 1
    caught = sum(1 for patch in options.patches if run_fault(patch, options))
    print(f"{caught} of {len(options.patches)} faults caught")
    return 0 if caught == len(options.patches) else 1


if __name__ == "__main__":
    sys.exit(main())

# Faults for the flat timing check
#
# Each case changes one input of a session that passes (the partition alone,
# as the FLAT_* variables give it) and expects the check to fail with the
# named line. The unchanged session must pass.

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys


def remove_loaded_net(spef, work):
    """Copy of the SPEF without the first net from a cell output to a load."""
    lines = open(spef).read().split("\n")
    names = dict(line.split(" ", 1) for line in lines[lines.index("*NAME_MAP") + 1:lines.index("*PORTS")] if line)
    start = None
    driven = loaded = False
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start, driven, loaded = number, False, False
        elif start is not None and line.startswith("*I "):
            driven |= line.split()[2] == "O"
            loaded |= line.split()[2] == "I"
        elif start is not None and line.startswith("*CAP") and driven and loaded:
            end = lines.index("*END", number)
            name = lines[start].split()[1]
            copy = os.path.join(work, "net_removed.spef")
            open(copy, "w").write("\n".join(lines[:start] + lines[end + 1:]))
            return copy, names.get(name, name)
        elif line.startswith("*END"):
            start = None
    raise RuntimeError(f"no net from a cell output to a load in {spef}")


def edit_sdc(sdc, work, name, pattern, replacement):
    """Copy of the constraints with one change, which must take."""
    text = open(sdc).read()
    changed, count = re.subn(pattern, replacement, text, flags=re.M)
    if count == 0:
        raise RuntimeError(f"{pattern} matches nothing in {sdc}")
    copy = os.path.join(work, name + ".sdc")
    open(copy, "w").write(changed)
    return copy


def cases(work):
    """Name, changed variables and the failure line each case must give."""
    spef, net = remove_loaded_net(os.environ["FLAT_SPEF"], work)
    sdc = os.environ["FLAT_SDC"]
    libs = os.environ["FLAT_LIBS"].split()
    print(f"net {net} taken out of the SPEF", flush=True)
    return [
        ("unchanged", {}, None),
        ("spef_net_removed", {"FLAT_SPEF": spef}, "nets without parasitics"),
        ("spef_missing", {"FLAT_SPEF": os.path.join(work, "missing.spef")}, "missing input"),
        ("spef_at_missing_instance", {"FLAT_BLOCK_SPEFS": "u_engine_nw " + os.environ["FLAT_SPEF"]},
         "no instance u_engine_nw"),
        ("period_tightened", {"FLAT_SDC": edit_sdc(sdc, work, "period_tightened",
                                                   r"-period 1000\b", "-period 900")}, "setup slack"),
        ("hold_uncertainty_raised", {"FLAT_SDC": edit_sdc(sdc, work, "hold_uncertainty_raised",
                                                          r"-hold 8\b", "-hold 60")}, "hold slack"),
        ("result_delay_removed", {"FLAT_SDC": edit_sdc(sdc, work, "result_delay_removed",
                                                       r"^set_output_delay .*\$result_ports$", "")},
         "unconstrained endpoints"),
        ("flop_views_missing", {"FLAT_LIBS": " ".join(lib for lib in libs if "_SEQ_" not in lib)},
         "does not link"),
    ]


def run(case, runner, script, work):
    name, changes, expected = case
    environment = dict(os.environ, **changes, FLAT_REPORT_DIR=os.path.join(work, name))
    log = os.path.join(work, name, "flat_timing.log")
    result = subprocess.run(["bash", runner, script, log], env=environment, capture_output=True, text=True,
                            timeout=1800)
    failures = [line[6:] for line in result.stdout.splitlines() if line.startswith("FAIL  ")]
    if expected is None:
        ok = result.returncode == 0 and not failures
    else:
        ok = result.returncode != 0 and any(expected in line for line in failures)
    return name, ok, result.returncode, failures


def main():
    parser = argparse.ArgumentParser(description="Faults for the flat timing check")
    parser.add_argument("--work", required=True)
    parser.add_argument("--runner", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    all_cases = cases(args.work)
    caught = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run, case, args.runner, args.script, args.work) for case in all_cases]
        for job in concurrent.futures.as_completed(jobs):
            name, ok, status, failures = job.result()
            caught += ok
            print(f"{'PASS' if ok else 'FAIL'} {name}: exit {status}, failed {failures}", flush=True)
    print(f"{caught} passed, {len(all_cases) - caught} failed")
    return 0 if caught == len(all_cases) else 1


sys.exit(main())

# Faults for the flat timing check
#
# Each case changes one input of a session that passes, as the FLAT_*
# variables give it, and expects the check to fail with the named line. The
# unchanged session must pass.

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys


def remove_net(spef, copy, wanted):
    """Copy of the SPEF without the first net that wanted() accepts."""
    lines = open(spef).read().split("\n")
    names = dict(line.split(" ", 1) for line in lines[lines.index("*NAME_MAP") + 1:lines.index("*PORTS")] if line)
    start = None
    terminals = []
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start, terminals = number, []
        elif start is not None and line.startswith(("*I ", "*P ")):
            kind, pin, direction = line.split()[:3]
            instance = names.get(pin.split(":")[0], pin.split(":")[0]) if kind == "*I" else None
            terminals.append((kind, instance, direction))
        elif start is not None and line.startswith("*CAP") and wanted(terminals):
            end = lines.index("*END", number)
            name = lines[start].split()[1]
            open(copy, "w").write("\n".join(lines[:start] + lines[end + 1:]))
            return copy, names.get(name, name)
        elif line.startswith("*END"):
            start = None
    raise RuntimeError(f"no net in {spef} to take out")


def from_cell_to_load(instances):
    """A net from a cell output to a load, on one of the instances if any are named."""
    def wanted(terminals):
        driven = any(kind == "*I" and direction == "O" for kind, _, direction in terminals)
        loads = [instance for kind, instance, direction in terminals if kind == "*I" and direction == "I"]
        return driven and loads and (not instances or any(instance in instances for instance in loads))
    return wanted


def from_port_to_load(terminals):
    """A net from an input port to a load."""
    return (any(kind == "*P" and direction == "I" for kind, _, direction in terminals)
            and any(kind == "*I" and direction == "I" for kind, _, direction in terminals))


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
    blocks = os.environ.get("FLAT_BLOCK_SPEFS", "").split()
    instances = blocks[0::2]
    sdc = os.environ["FLAT_SDC"]
    libs = os.environ["FLAT_LIBS"].split()
    spef, net = remove_net(os.environ["FLAT_SPEF"], os.path.join(work, "net_removed.spef"),
                           from_cell_to_load(instances))
    print(f"net {net} taken out of the SPEF", flush=True)
    found = [
        ("unchanged", {}, None),
        ("spef_net_removed", {"FLAT_SPEF": spef}, "without parasitics"),
        ("spef_missing", {"FLAT_SPEF": os.path.join(work, "missing.spef")}, "missing input"),
        ("period_tightened", {"FLAT_SDC": edit_sdc(sdc, work, "period_tightened",
                                                   r"-period 1000\b", "-period 900")}, "setup slack"),
        ("hold_uncertainty_raised", {"FLAT_SDC": edit_sdc(sdc, work, "hold_uncertainty_raised",
                                                          r"-hold 8\b", "-hold 200")}, "hold slack"),
        ("result_delay_removed", {"FLAT_SDC": edit_sdc(sdc, work, "result_delay_removed",
                                                       r"^set_output_delay .*\$result_ports$", "")},
         "unconstrained endpoints"),
        ("register_unclocked", {"FLAT_SDC": edit_sdc(sdc, work, "register_unclocked", r"^(create_clock -name clk .*)$",
                                                     r"\1\nset_case_analysis 0 [lindex [all_registers -clock clk -clock_pins] 0]")},
         "gaps in the constraints"),
        ("flop_views_missing", {"FLAT_LIBS": " ".join(lib for lib in libs if "_SEQ_" not in lib)},
         "does not link"),
        ("setup_target_raised", {"FLAT_SETUP_MIN_PS": "1000000"}, "under the 1000000.0 ps target"),
        ("hold_target_raised", {"FLAT_HOLD_MIN_PS": "1000000"}, "under the 1000000.0 ps target"),
    ]

    # The partition alone takes no SPEF at an instance. A top takes the
    # partition's at each copy: break its port nets, and lose one copy's.
    if not instances:
        found.append(("spef_at_missing_instance", {"FLAT_BLOCK_SPEFS": "u_engine_nw " + os.environ["FLAT_SPEF"]},
                      "no instance u_engine_nw"))
        return found
    block_spef, port_net = remove_net(blocks[1], os.path.join(work, "port_net_removed.spef"), from_port_to_load)
    print(f"port net {port_net} taken out of the partition SPEF", flush=True)
    every_copy = " ".join(f"{instance} {block_spef}" for instance in instances)
    one_lost = " ".join([instances[0], os.path.join(work, "missing_block.spef")] + blocks[2:])
    found.append(("block_port_net_removed", {"FLAT_BLOCK_SPEFS": every_copy}, "without parasitics"))
    found.append(("block_spef_missing", {"FLAT_BLOCK_SPEFS": one_lost}, "missing input"))
    return found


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

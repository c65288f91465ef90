#!/usr/bin/env python3
"""Port slack of the hand-off constraints against the project's"""

import argparse
import csv
import hashlib
import json
import math
import re
import sys

FIELDS = ["level", "version", "mode", "corner", "verdict", "ports",
          "setup_diff_ps", "setup_port", "hold_diff_ps", "hold_port",
          "handoff_reference", "constraints_reference", "signoff_reference", "faults"]
REFERENCE_PIN = re.compile(r"-clock \[get_clocks \{([^}]+)\}\][^\n]*-reference_pin \[get_pins \{([^}]+)\}\]")


def slack(text):
    if text == "none":
        return None
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_table(path, faults):
    """Return the ports' slack and the reference pins of one session's table."""
    ports = {}
    references = {}
    count = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append(f"no table {path} ({error.strerror})")
        return ports, references
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "port" and len(fields) == 5:
                ports[fields[1]] = (fields[2], slack(fields[3]), slack(fields[4]))
            elif fields[0] == "reference" and len(fields) == 5:
                references.setdefault(fields[1], []).append((fields[2], float(fields[3]), float(fields[4])))
            elif fields[0] == "end" and len(fields) == 2 and count is None:
                count = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            faults.append(f"{path}:{number}: line not understood: {line[:80]}")
    if count is None:
        faults.append(f"{path}: no end line, so the session did not finish")
    elif count != len(ports):
        faults.append(f"{path}: {len(ports)} ports where the session counted {count}")
    if not references:
        faults.append(f"{path}: no reference register")
    return ports, references


def read_signoff(path, faults):
    """Return the reference pins of each clock in the sign-off's constraints as read."""
    try:
        text = open(path).read()
    except OSError as error:
        faults.append(f"no sign-off constraints {path} ({error.strerror})")
        return {}
    references = {}
    for clock, pin in REFERENCE_PIN.findall(text):
        references.setdefault(clock, set()).add(pin)
    if not references:
        faults.append(f"{path}: no reference pin")
    return references


def check_run(path, root, faults):
    """Fail where a layout, a constraint file or a view has changed since the sign-off run."""
    try:
        inputs = json.load(open(path))["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        faults.append(f"{path}: no inputs of the sign-off run ({error})")
        return
    checked = 0
    for name, digest in sorted(inputs.items()):
        if not (name.startswith("constraints/") or name.endswith((".def", ".lib"))):
            continue
        checked += 1
        try:
            with open(f"{root}/{name}", "rb") as current:
                if hashlib.sha256(current.read()).hexdigest() != digest:
                    faults.append(f"{name} has changed since the sign-off run {path}")
        except OSError as error:
            faults.append(f"{name} of the sign-off run {path} is not there ({error.strerror})")
    if not checked:
        faults.append(f"{path}: the sign-off run names no layout or constraint file")


def check_log(path, sdc, faults):
    """Fail on a warning or error while the session read its constraints."""
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        faults.append(f"no log {path} ({error.strerror})")
        return
    try:
        start = lines.index(f"reading {sdc}")
        end = lines.index(f"read {sdc}")
    except ValueError:
        faults.append(f"{path}: the session did not read {sdc} to the end")
        return
    for line in lines[start + 1:end]:
        if re.search(r"warning|error", line, re.IGNORECASE):
            faults.append(f"{path}: {line.strip()[:120]}")
    if not any(line.startswith("wrote ") for line in lines[end:]):
        faults.append(f"{path}: the session wrote no table")


def names(references):
    return " ".join(sorted(f"{clock}:{pin}" for clock, pins in references.items() for pin in pins))


def compare(args):
    level, version, mode, corner = args.case.split()
    faults = []
    check_log(args.handoff_log, args.handoff_sdc, faults)
    check_log(args.constraints_log, args.constraints_sdc, faults)
    handoff, handoff_references = read_table(args.handoff, faults)
    constraints, constraints_references = read_table(args.constraints, faults)
    signoff_references = read_signoff(args.signoff_sdc, faults)
    check_run(args.signoff_report, args.root, faults)

    # Every port on both sides
    missing = sorted(set(constraints) - set(handoff))
    extra = sorted(set(handoff) - set(constraints))
    if missing:
        faults.append(f"{len(missing)} ports not in the hand-off session: {' '.join(missing[:8])}")
    if extra:
        faults.append(f"{len(extra)} ports not in the constraints session: {' '.join(extra[:8])}")

    # Worst difference of setup and hold slack
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    timed = 0
    for port in sorted(set(constraints) & set(handoff)):
        for index, check in ((1, "setup"), (2, "hold")):
            ours, theirs = constraints[port][index], handoff[port][index]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                faults.append(f"{port}: {check} timed in one session only ({ours} against {theirs})")
                continue
            timed += 1
            difference = theirs - ours
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
    if not constraints:
        faults.append("no port in the constraints session")
    elif not timed:
        faults.append("no port is timed")
    for check, (difference, port) in worst.items():
        if abs(difference) > args.limit_ps:
            faults.append(f"{check} slack of {port} differs by {difference:.3f} ps, over {args.limit_ps} ps")

    # The constraints session must pick the sign-off's own register
    ours = {clock: {pin for pin, _, _ in pins} for clock, pins in constraints_references.items()}
    if constraints_references and signoff_references and ours != signoff_references:
        faults.append(f"the constraints session took {names(ours)} where the sign-off took {names(signoff_references)}")

    theirs = {clock: {pin for pin, _, _ in pins} for clock, pins in handoff_references.items()}
    row = {
        "level": level, "version": version, "mode": mode, "corner": corner,
        "verdict": "FAIL" if faults else "PASS",
        "ports": len(set(constraints) & set(handoff)),
        "setup_diff_ps": f"{worst['setup'][0]:.3f}", "setup_port": worst["setup"][1],
        "hold_diff_ps": f"{worst['hold'][0]:.3f}", "hold_port": worst["hold"][1],
        "handoff_reference": names(theirs), "constraints_reference": names(ours),
        "signoff_reference": names(signoff_references), "faults": len(faults),
    }
    with open(args.out, "w", newline="") as out:
        writer = csv.DictWriter(out, FIELDS)
        writer.writeheader()
        writer.writerow(row)
    for fault in faults:
        print(f"FAIL  {args.case}: {fault}")
    print(f"{row['verdict']}  {args.case}: {row['ports']} ports, setup {row['setup_diff_ps']} ps ({row['setup_port'] or '-'}), "
          f"hold {row['hold_diff_ps']} ps ({row['hold_port'] or '-'}), hand-off reference {row['handoff_reference'] or '-'}")
    return 0


def summary(args):
    rows = []
    for path in args.results:
        try:
            with open(path, newline="") as result:
                found = list(csv.DictReader(result))
        except OSError as error:
            print(f"FAIL  no result {path} ({error.strerror})")
            rows.append(None)
            continue
        if len(found) != 1 or list(found[0]) != FIELDS:
            print(f"FAIL  {path}: result not understood")
            rows.append(None)
            continue
        rows.append(found[0])
    good = [row for row in rows if row]
    with open(args.out, "w", newline="") as out:
        writer = csv.DictWriter(out, FIELDS)
        writer.writeheader()
        writer.writerows(good)
    passed = sum(1 for row in good if row["verdict"] == "PASS")
    failed = len(rows) - passed
    for row in good:
        print(f"{row['verdict']}  {row['level']} {row['version']} {row['mode']} {row['corner']}: {row['ports']} ports, "
              f"setup {row['setup_diff_ps']} ps, hold {row['hold_diff_ps']} ps, {row['handoff_reference']}")
    print(f"reference registers: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("compare")
    one.add_argument("--case", required=True, help="level, version, mode and corner")
    one.add_argument("--handoff", required=True)
    one.add_argument("--handoff-log", required=True)
    one.add_argument("--handoff-sdc", required=True)
    one.add_argument("--constraints", required=True)
    one.add_argument("--constraints-log", required=True)
    one.add_argument("--constraints-sdc", required=True)
    one.add_argument("--signoff-sdc", required=True)
    one.add_argument("--signoff-report", required=True, help="the sign-off run's report.json")
    one.add_argument("--root", required=True, help="the project's root, against which the run's inputs are read")
    one.add_argument("--limit-ps", type=float, default=1.0)
    one.add_argument("--out", required=True)
    every = commands.add_parser("summary")
    every.add_argument("--out", required=True)
    every.add_argument("results", nargs="+")
    args = parser.parse_args()
    if args.command == "compare":
        if len(args.case.split()) != 4:
            parser.error("--case takes level, version, mode and corner")
        return compare(args)
    return summary(args)


if __name__ == "__main__":
    sys.exit(main())

# Faults for the ECO floorplan check
#
# Each case writes a copy of the ECO DEF or LEF with one fault and expects
# the check to fail on the named line. The layout as given and an unchanged
# copy must pass.

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_eco_floorplan.py")


def edit_statement(text, section, pattern, change):
    """Apply change() to the first statement of a DEF section that matches."""
    start = text.index(f"\n{section} ")
    end = text.index(f"\nEND {section}", start)
    match = re.search(pattern, text[start:end])
    if match is None:
        raise RuntimeError(f"nothing in {section} matches {pattern}")
    head = start + match.start()
    tail = text.index(";", head) + 1
    return text[:head] + change(text[head:tail]) + text[tail:]


def shift_point(statement, keyword, dx, dy):
    def moved(match):
        return f"+ {match.group(1)} ( {int(match.group(2)) + dx} {int(match.group(3)) + dy} )"
    return re.sub(r"\+ (" + keyword + r") \( (-?\d+) (-?\d+) \)", moved, statement, count=1)


def sram_moved(text):
    # One site to the east, which keeps the SRAM inside the core and clear of the others
    return edit_statement(text, "COMPONENTS", r"- \S*bank\\?\[2\\?\]\S*u_sram_high\S* ",
                                 lambda s: shift_point(s, "FIRM|FIXED|PLACED", 54, 0))


def sram_flipped(text):
    return edit_statement(text, "COMPONENTS", r"- \S*u_level1\S*u_macro ",
                                 lambda s: re.sub(r"(\) )N( ;)", r"\1FN\2", s))


def pin_moved(text):
    return edit_statement(text, "PINS", r"- key_data\[50\] ",
                                 lambda s: shift_point(s, "FIXED|PLACED", 0, 36))


def pin_on_m5(text):
    return edit_statement(text, "PINS", r"- result_hit ", lambda s: s.replace("LAYER M4", "LAYER M5"))


def die_wider(text):
    return re.sub(r"DIEAREA \( 0 0 \) \( (\d+) ", lambda m: f"DIEAREA ( 0 0 ) ( {int(m.group(1)) + 540} ", text, count=1)


def core_shorter(text):
    # Drop the top row, which lowers the core's north edge
    rows = re.findall(r"^ROW .*$", text, flags=re.M)
    top = max(int(row.split()[4]) for row in rows)
    for row in rows:
        if int(row.split()[4]) == top:
            text = text.replace(row + "\n", "")
    return text


def lef_pin_moved(text):
    match = re.search(r"PIN row_valid\n(.*?)END row_valid", text, flags=re.S)
    body = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+)",
                  lambda m: f"RECT  {m.group(1)} {float(m.group(2)) + 0.144:.3f} {m.group(3)} {float(m.group(4)) + 0.144:.3f}",
                  match.group(1), count=1)
    return text[:match.start(1)] + body + text[match.end(1):]


def lef_outline_taller(text):
    return re.sub(r"SIZE (\S+) BY (\S+) ;", lambda m: f"SIZE {m.group(1)} BY {float(m.group(2)) + 0.54:.2f} ;", text, count=1)


CASES = [
    ("def", sram_moved, "SRAMs at the frozen location and orientation"),
    ("def", sram_flipped, "SRAMs at the frozen location and orientation"),
    ("def", pin_moved, "pins with the frozen shapes and layers (key_data[50])"),
    ("def", pin_on_m5, "pins with the frozen shapes and layers (result_hit)"),
    ("def", die_wider, "die"),
    ("def", core_shorter, "core"),
    ("lef", lef_pin_moved, "LEF pins with the frozen direction, layers and shapes (row_valid)"),
    ("lef", lef_outline_taller, "outline"),
]


def check(args, layout, lef):
    command = ["python3", CHECK, "--frozen-def", args.frozen_def, "--eco-def", layout, "--lef", *args.lef,
               "--frozen-lef", args.frozen_lef, "--eco-lef", lef]
    run = subprocess.run(command, capture_output=True, text=True, timeout=600)
    failed = [line[6:] for line in run.stdout.splitlines() if line.startswith("FAIL  ")]
    return run.returncode, failed


def main():
    parser = argparse.ArgumentParser(description="Faults for the ECO floorplan check")
    parser.add_argument("--work", required=True)
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--frozen-lef", required=True)
    parser.add_argument("--eco-lef", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    given = {"def": open(args.eco_def).read(), "lef": open(args.eco_lef).read()}
    total = len(CASES) + 2
    caught = 0

    # The layout as given and an unchanged copy must pass
    status, failed = check(args, args.eco_def, args.eco_lef)
    ok = status == 0 and not failed
    caught += ok
    print(f"{'PASS' if ok else 'FAIL'} as given: exit {status}, failed {failed}", flush=True)

    for kind, fault, expected in [("def", None, None)] + CASES:
        name = fault.__name__ if fault else "unchanged"
        text = fault(given[kind]) if fault else given[kind]
        layout, lef = args.eco_def, args.eco_lef
        path = os.path.join(args.work, f"{name}.{kind}")
        with open(path, "w") as out:
            out.write(text)
        if kind == "def":
            layout = path
        else:
            lef = path
        status, failed = check(args, layout, lef)
        if fault:
            ok = status != 0 and any(expected in line for line in failed)
        else:
            ok = status == 0 and not failed
        caught += ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: exit {status}, failed {failed}", flush=True)

    print(f"{caught} passed, {total - caught} failed")
    return 0 if caught == total else 1


sys.exit(main())

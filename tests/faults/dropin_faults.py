#!/usr/bin/env python3
"""Planted faults that the drop-in comparison must catch"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def pin_places(text):
    return [match for match in re.finditer(r"- (\S+) \+ NET \S+ \+ DIRECTION (?:INPUT|OUTPUT)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S)]


def move_block(text, pattern):
    match = re.search(r"(- \S+ " + pattern + r" \+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \))", text)
    return text[:match.start(2)] + str(int(match.group(2)) + 270) + text[match.end(2):]


def move_pin(text):
    match = pin_places(text)[0]
    return text[:match.start(3)] + str(int(match.group(3)) + 540) + text[match.end(3):]


def swap_pins(text):
    first, second = pin_places(text)[:2]
    head = text[:first.start(2)] + second.group(2) + " " + second.group(3)
    middle = text[first.end(3):second.start(2)] + first.group(2) + " " + first.group(3)
    return head + middle + text[second.end(3):]


def grow_die(text):
    return re.sub(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                  lambda match: f"DIEAREA ( 0 0 ) ( {int(match.group(1)) + 270} {match.group(2)} )", text, count=1)


def drop_pin(text):
    match = pin_places(text)[0]
    start = text.rfind("\n", 0, match.start()) + 1
    end = text.index(";", match.end()) + 1
    return text[:start] + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    text = open(args.def_file).read()
    faults = {
        "block_moved": (move_block(text, args.macros[0].replace("*", r"\S*")), "FAIL  block placement"),
        "pin_moved": (move_pin(text), "FAIL  pin shapes"),
        "pins_swapped": (swap_pins(text), "FAIL  pin order"),
        "die_grown": (grow_die(text), "FAIL  outline"),
        "pin_dropped": (drop_pin(text), "FAIL  ports"),
    }
    caught = 0
    command = [sys.executable, os.path.join(ROOT, "scripts", "dropin_check.py"), "--base", args.def_file, "--macros", *args.macros]
    passed = subprocess.run(command + ["--def", args.def_file], capture_output=True, text=True)
    print(f"{'PASS' if passed.returncode == 0 else 'FAIL'}  unchanged layout passes")
    for name, (faulty, expected) in faults.items():
        path = os.path.join(args.work, f"{name}.def")
        with open(path, "w") as handle:
            handle.write(faulty)
        result = subprocess.run(command + ["--def", path], capture_output=True, text=True)
        seen = result.returncode != 0 and expected in result.stdout
        caught += seen
        print(f"{'PASS' if seen else 'FAIL'}  {name}: exit {result.returncode}, expecting '{expected}'")
    print(f"drop-in faults: {caught} of {len(faults)} caught")
    sys.exit(0 if caught == len(faults) and passed.returncode == 0 else 1)


if __name__ == "__main__":
    main()

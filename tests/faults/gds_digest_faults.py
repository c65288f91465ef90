#!/usr/bin/env python3
"""Faults that the GDS digest must see."""

import os
import struct
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "gds_digest.py")


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def layout(year=2026, second=0, x=1000, end=True):
    dates = struct.pack(">12H", year, 12, 25, 12, 0, second, year, 12, 25, 12, 0, second)
    stream = record(0x0002, struct.pack(">H", 600)) + record(0x0102, dates) + record(0x0206, b"LIB\0")
    stream += record(0x0305, bytes.fromhex("3e4189374bc6a7f0") + bytes.fromhex("3944b82fa09b5a54"))
    stream += record(0x0502, dates) + record(0x0606, b"TOP\0")
    stream += record(0x0800) + record(0x0D02, struct.pack(">H", 1)) + record(0x0E02, struct.pack(">H", 0))
    corners = [(0, 0), (x, 0), (x, 500), (0, 500), (0, 0)]
    stream += record(0x1003, b"".join(struct.pack(">ii", *corner) for corner in corners)) + record(0x1100)
    stream += record(0x0700)
    return stream + (record(0x0400) if end else b"")


def digest(folder, name, data):
    path = os.path.join(folder, name)
    with open(path, "wb") as out:
        out.write(data)
    run = subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True)
    return run.returncode, run.stdout.split()[0] if run.stdout else ""


def main():
    cases = 0
    passed = 0
    with tempfile.TemporaryDirectory() as folder:
        status, original = digest(folder, "original.gds", layout())
        expectations = [
            ("dates changed", layout(year=2027, second=30), lambda s, d: s == 0 and d == original),
            ("one corner moved", layout(x=1001), lambda s, d: s == 0 and d != original),
            ("no end of library", layout(end=False), lambda s, d: s != 0 and d == "FAIL"),
            ("cut in a record", layout()[:-7], lambda s, d: s != 0 and d == "FAIL"),
        ]
        cases += 1
        passed += status == 0
        print(f"{'PASS' if status == 0 else 'FAIL'} original: exit {status}", flush=True)
        for name, data, expected in expectations:
            status, value = digest(folder, name.replace(" ", "_") + ".gds", data)
            ok = expected(status, value)
            cases += 1
            passed += ok
            print(f"{'PASS' if ok else 'FAIL'} {name}: exit {status}, {value[:16]}", flush=True)
    print(f"{passed} passed, {cases - passed} failed")
    return 0 if passed == cases else 1


sys.exit(main())

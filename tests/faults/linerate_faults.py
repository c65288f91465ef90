# Line-rate bench faults

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
TREE_DIRS = ["rtl", "sim", "tb", "tests"]
RUN_SECONDS = 300
BUILD_SECONDS = 1800

# the four-state reset bench has a top of its own
XCHECK_BENCH = ["pce_xcheck_tb.sv"]

VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
             "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--top-module", "pce_tb", "-o", "bench"]

# Tag of key 1000 of the stream, 1000 * 40503 + 4660 modulo 2^16. Key 1000 is in slot 1680 and key 1001 in slot
# 1682, so the output stage sees an empty cycle right after its result.
KEY_1000_TAG = "16'h190c"

# Entry of key 100 in table state 0 of the workload case: the header is entry 0.
EXPECT_ENTRY = 1 + 100

ROW_WRITE = """    start_spread_stream(LINE_RATE_STREAM_KEYS);
    fork
      begin
        outcome_t outcome;
        wait_clks(2000);
        write_row(int'(rows_file[1][271:268]), int'(rows_file[1][267:264]), int'(rows_file[1][263:256]),
                  rows_file[1][255:0], table_state, outcome);
      end
    join_none
"""

# name, what is planted, edits as (file, text, replacement), the line that the run must print
FAULTS = [
    ("expected_result", "the model's result for key 100 with action bit 0 inverted",
     [("tests/cases/workload_expect.hex", EXPECT_ENTRY, 1)],
     "key 100 (state 0): got"),
    ("row_write_in_window", "a rule row rewritten with its own contents 2000 cycles into the stream",
     [("tb/pce_tb.sv", "    start_spread_stream(LINE_RATE_STREAM_KEYS);\n", ROW_WRITE)],
     "AXI4-Lite request offered inside the line-rate window"),
    ("duty_120", "120 keys in every 200 cycles",
     [("tb/pce_tb.sv", "localparam int LINE_RATE_KEYS = 119;", "localparam int LINE_RATE_KEYS = 120;")],
     "keys per cycle, expected 0.595"),
    ("burst_spacing", "119 keys in a burst at the start of every 200 cycles",
     [("tb/pce_tb.sv",
       "return (LINE_RATE_KEYS * (slot + 1)) / LINE_RATE_CYCLES > (LINE_RATE_KEYS * slot) / LINE_RATE_CYCLES;",
       "return slot % LINE_RATE_CYCLES < LINE_RATE_KEYS;")],
     "off the spacing of 119 in 200"),
    ("key_left_out", "the key of slot 3001 not offered",
     [("tb/pce_tb.sv", "(stream_spread ? spread_slot(cycle - spread_first_edge) : !gap_now())",
       "(stream_spread ? spread_slot(cycle - spread_first_edge) && cycle - spread_first_edge != 3001 : !gap_now())")],
     "key 1786 of the line-rate stream accepted in slot 3003"),
    ("result_lost", "result_valid dropped for key 1000",
     [("rtl/pce_tag_delay.sv", "assign result_valid = stage_valid[STAGES];",
       f"assign result_valid = stage_valid[STAGES] && stage_tag[STAGES] != {KEY_1000_TAG};")],
     ", 4095 keys checked,"),
    ("result_extra", "result_valid held while the output tag is key 1000's",
     [("rtl/pce_tag_delay.sv", "assign result_valid = stage_valid[STAGES];",
       f"assign result_valid = stage_valid[STAGES] || stage_tag[STAGES] == {KEY_1000_TAG};")],
     "key 489 (state 0): got"),
]


def plant(tree, edits):
    """Apply the edits to the copy; each text must stand exactly once"""
    for path, old, new in edits:
        full = os.path.join(tree, path)
        with open(full) as stream:
            text = stream.read()
        if path.endswith(".hex"):
            lines = text.splitlines()
            entries = [index for index, line in enumerate(lines) if line.strip() and not line.startswith("//")]
            index = entries[old]
            width = len(lines[index].strip())
            lines[index] = format(int(lines[index], 16) ^ new, f"0{width}x")
            text = "\n".join(lines) + "\n"
        else:
            if text.count(old) != 1:
                raise RuntimeError(f"{path}: the text to replace stands {text.count(old)} times, not once")
            text = text.replace(old, new)
        with open(full, "w") as stream:
            stream.write(text)


def copy_tree(source, folder):
    """Copy the tree into an emptied folder, so that no earlier build is reused; returns the copy"""
    shutil.rmtree(folder, ignore_errors=True)
    tree = os.path.join(folder, "tree")
    os.makedirs(tree)
    for name in TREE_DIRS:
        shutil.copytree(os.path.join(source, name), os.path.join(tree, name),
                        ignore=shutil.ignore_patterns("__pycache__"))
    return tree


def build(tree, folder, jobs):
    """Build the bench of a copy with Verilator; returns the binary, or None"""
    rtl = sorted(os.listdir(os.path.join(tree, "rtl")))
    files = [os.path.join(tree, "sim", "models", name) for name in sorted(os.listdir(os.path.join(tree, "sim", "models")))]
    files += [os.path.join(tree, "rtl", "pce_pkg.sv")]
    files += [os.path.join(tree, "rtl", name) for name in rtl if name.endswith(".sv") and name != "pce_pkg.sv"]
    files += [os.path.join(tree, "tb", name) for name in sorted(os.listdir(os.path.join(tree, "tb")))
              if name.endswith(".sv") and name not in XCHECK_BENCH]
    log = os.path.join(folder, "build.log")
    command = VERILATOR + ["-j", str(jobs), "--Mdir", os.path.join(folder, "obj")] + files
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = -1
    binary = os.path.join(folder, "obj", "bench")
    return binary if status == 0 and os.path.isfile(binary) else None


def run(binary, tree, folder):
    """Run test=linerate from the project's root on the copy's cases; returns the exit status and the log"""
    log = os.path.join(folder, "linerate.log")
    command = [binary, "+verilator+seed+1", "+test=linerate", f"+cases={tree}/tests/cases", "+period_ns=1"]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, cwd=PROJECT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = -1
    with open(log) as stream:
        return status, stream.read()


def first_lines(text, prefixes, count=3):
    return [line for line in text.splitlines() if line.startswith(prefixes)][:count]


def run_control(options, jobs):
    folder = os.path.join(options.work, "control")
    tree = copy_tree(options.tree, folder)
    print("control: build the bench of the unchanged copy", flush=True)
    binary = build(tree, folder, jobs)
    if binary is None:
        print(f"control: the bench does not build, log {folder}/build.log")
        return None
    status, text = run(binary, tree, folder)
    lines = text.splitlines()
    passed = status == 0 and "BENCH PASS" in lines and "FIGURE keys_per_cycle 0.595" in lines \
        and not any(line.startswith(("BENCH FAIL", "MISMATCH", "%Error")) for line in lines)
    for line in first_lines(text, ("stream:", "FIGURE", "BENCH"), 8):
        print(f"  {line}")
    print("control passes" if passed else f"control does NOT pass (exit {status}, log {folder}/linerate.log)",
          flush=True)
    return binary if passed else None


def run_fault(fault, options, jobs, control_binary):
    name, summary, edits, expect = fault
    folder = os.path.join(options.work, name)
    tree = copy_tree(options.tree, folder)
    try:
        plant(tree, edits)
    except (RuntimeError, IndexError, ValueError) as error:
        return name, False, [f"{name}: not planted: {error}"]
    report = [f"{name}: {summary}, expecting '{expect}'"]

    # a fault of the cases alone runs on the control's binary
    if all(path.startswith("tests/") for path, _, _ in edits):
        binary = control_binary
    else:
        binary = build(tree, folder, jobs)
        if binary is None:
            return name, False, report + [f"{name}: the bench does not build, log {folder}/build.log"]
    status, text = run(binary, tree, folder)

    # caught only with a failing exit, BENCH FAIL and the expected line
    caught = status != 0 and "\nBENCH FAIL" in "\n" + text and expect in text
    report += [f"  {line}" for line in first_lines(text, ("MISMATCH", "BENCH", "%Error"))]
    report.append(f"{name} caught as expected" if caught else f"{name} NOT caught (exit {status}, log {folder})")
    return name, caught, report


def main():
    parser = argparse.ArgumentParser(description="Line-rate bench faults")
    parser.add_argument("--tree", required=True, help="the patched source tree with the line-rate case")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2, help="faults built and run at once")
    parser.add_argument("--build-jobs", type=int, default=4, help="threads for all builds together")
    parser.add_argument("--only", nargs="*", help="names of the faults to run")
    options = parser.parse_args()
    if shutil.which("verilator") is None:
        print("linerate faults: verilator not found")
        return 1
    if not os.path.isfile(os.path.join(options.tree, "tb", "pce_tb.sv")):
        print(f"linerate faults: no patched tree in {options.tree}")
        return 1
    faults = [fault for fault in FAULTS if not options.only or fault[0] in options.only]
    if not faults:
        print("linerate faults: no fault selected")
        return 1
    options.tree = os.path.abspath(options.tree)
    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)

    # the copy without a fault must pass, or a caught fault proves nothing
    control_binary = run_control(options, options.build_jobs)
    if control_binary is None:
        return 1

    jobs = max(1, options.build_jobs // max(1, options.jobs))
    caught = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = [pool.submit(run_fault, fault, options, jobs, control_binary) for fault in faults]
        for future in concurrent.futures.as_completed(futures):
            name, was_caught, report = future.result()
            print("\n".join(report), flush=True)
            caught += was_caught
    print(f"{caught} of {len(faults)} faults caught")
    return 0 if caught == len(faults) else 1


if __name__ == "__main__":
    sys.exit(main())

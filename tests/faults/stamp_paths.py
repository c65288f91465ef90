#!/usr/bin/env python3
"""Two checkouts on one build folder write the same stage stamps"""

import argparse
import os
import re
import shutil
import subprocess
import sys


def checkout(project, target):
    """Copy the tracked files of the project, as a clone would hold them"""
    files = subprocess.run(["git", "ls-files", "-z"], cwd=project, check=True,
                           capture_output=True).stdout.decode().split("\0")
    for name in filter(None, files):
        source = os.path.join(project, name)
        if not os.path.isfile(source):
            continue
        os.makedirs(os.path.dirname(os.path.join(target, name)), exist_ok=True)
        shutil.copy2(source, os.path.join(target, name))


def changed_stamps(clone, goals):
    """Stages whose stamps a dry run of make finds changed"""
    run = subprocess.run(["make", "-n", *goals], cwd=clone, capture_output=True, text=True, timeout=600)
    found = re.findall(r"^== inputs of (\S+) changed", run.stdout, re.MULTILINE)
    if run.returncode != 0 and not found:
        sys.exit(f"make -n in {clone} failed:\n{run.stderr[-2000:]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--project", default=".")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    project = os.path.abspath(args.project)
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    build = os.path.join(work, "build")
    os.makedirs(build)

    # Make two checkouts at different paths, each with build/ linked to
    # one folder, and a third whose stamps keep their absolute paths
    clones = {}
    for name in ("first", "second", "absolute"):
        clone = os.path.join(work, name)
        checkout(project, clone)
        os.symlink(build, os.path.join(clone, "build"))
        clones[name] = clone
    stamps = os.path.join(clones["absolute"], "flow", "stamps.mk")
    text = open(stamps).read()
    planted = re.sub(r"^stamp_settings = .*$", "stamp_settings = $(strip $(1))", text, count=1, flags=re.MULTILINE)
    if planted == text:
        sys.exit("flow/stamps.mk has no stamp_settings line to plant the fault in")
    open(stamps, "w").write(planted)

    goals = ["VARIANT=compact", "top-route"]
    results = []
    print("== stamps of the first checkout")
    first = changed_stamps(clones["first"], goals)
    print(f"{len(first)} stages stamped")
    if not first:
        results.append("FAIL first checkout: no stamp was written")

    print("== the second checkout on the same build folder")
    second = changed_stamps(clones["second"], goals)
    results.append(f"PASS second checkout: every stamp agrees" if not second
                   else f"FAIL second checkout: {' '.join(second)} changed")

    print("== fault: stamps with absolute paths")
    absolute = changed_stamps(clones["absolute"], goals)
    results.append(f"PASS planted fault seen: {' '.join(absolute)} changed" if absolute
                   else "FAIL planted fault: absolute paths left every stamp as it was")

    for line in results:
        print(line)
    return 1 if any(line.startswith("FAIL") for line in results) else 0


if __name__ == "__main__":
    sys.exit(main())

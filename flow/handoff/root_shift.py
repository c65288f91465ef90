#!/usr/bin/env python3
"""Drop-in analysis, not a check: how near one delay at the top's clock root
brings a view's arcs to the view that it replaces. A later clock adds d to
every clock-to-output, clock tree path, hold and removal arc, takes d from
every setup and recovery arc, and leaves pulse widths alone. For each trial
d, count the arcs still over the tolerance."""

import argparse
import fnmatch
import sys
import importlib.util
import os

here = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("compare_views", os.path.join(here, "compare_views.py"))
compare_views = importlib.util.module_from_spec(spec)
spec.loader.exec_module(compare_views)


def sign(kind):
    if kind.startswith("setup") or kind.startswith("recovery"):
        return -1.0
    if "pulse_width" in kind:
        return 0.0
    return 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--base-for", nargs=2, action="append", default=[], metavar=("PATTERN", "VIEW"))
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--range-ps", type=float, default=60.0)
    args = parser.parse_args()
    view = compare_views.read_arcs(args.view, args.clocks)
    base = compare_views.read_arcs(args.base, args.clocks)
    for pattern, path in args.base_for:
        other = compare_views.read_arcs(path, args.clocks)
        base = {k: v for k, v in base.items() if not fnmatch.fnmatch(k[0], pattern)}
        base.update({k: v for k, v in other.items() if fnmatch.fnmatch(k[0], pattern)})
    keys = [k for k in sorted(view.keys() & base.keys()) if len(view[k]) == len(base[k])]
    if not keys:
        sys.exit("FAIL: no arcs to compare")
    unmatched = len(view.keys() ^ base.keys()) + len(view.keys() & base.keys()) - len(keys)
    best = None
    steps = int(args.range_ps * 2 / 0.5) + 1
    for step in range(steps):
        shift = -args.range_ps + 0.5 * step
        over = 0
        worst = 0.0
        for key in keys:
            s = sign(key[2]) * shift
            difference = max(abs(a + s - b) for a, b in zip(view[key], base[key]))
            worst = max(worst, difference)
            if difference > args.tolerance_ps:
                over += 1
        if best is None or over < best[1]:
            best = (shift, over, worst)
        if step % 20 == 0:
            print(f"root delay {shift:+6.1f} ps: {over} of {len(keys)} arcs over {args.tolerance_ps} ps, largest {worst:.2f} ps")
    print(f"best root delay {best[0]:+.1f} ps: {best[1]} of {len(keys)} arcs over {args.tolerance_ps} ps, "
          f"largest {best[2]:.2f} ps; {unmatched} arcs without a counterpart or with tables of another size")
    return 0


if __name__ == "__main__":
    sys.exit(main())

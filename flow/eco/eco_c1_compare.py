#!/usr/bin/env python3
"""Compares the timing of revision c1's edited nets with revision c's, net by net

    eco_c1_compare.py --floor PS FOLDER LEVEL

reads FOLDER/LEVEL_{c,c1}_{func,shift}.txt (flow/eco/eco_c1_timing.tcl) and prints, for each mode
and net, the worst setup slack (slow corner) and hold slack (fast corner) of the paths through the
net in c and in c1 and their difference. It exits 1 when a table is missing or holds a line it cannot
read, or when a slack of c1 breaks the floor: every slack of c1 must be at least the floor, or, where
c's slack of the same net was already below the floor under the same estimate, at least c's. A net
that c1 created has no slack in c and must reach the floor. A net with no timed path in either
reading (a tie net) is listed as untimed; a net timed in c and untimed in c1 fails.
"""
import argparse
import os
import sys


def read_table(path):
    if not os.path.exists(path):
        sys.exit(f"missing table {path}")
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"{path} line {number}: cannot read '{line.rstrip()}'")
            net, driver, setup, setup_end, hold, hold_end = fields
            rows[net.replace("\\", "")] = (driver, value(setup, path, number), setup_end,
                                           value(hold, path, number), hold_end)
    if not rows:
        sys.exit(f"{path} holds no net")
    return rows


def value(text, path, number):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        sys.exit(f"{path} line {number}: '{text}' is not a slack")


def judge(before, after, floor):
    """None if the slack of c1 passes, else the reason"""
    if after is None:
        return "untimed in c1" if before is not None else None
    bar = floor if before is None else min(floor, before)
    return None if after >= bar else f"below {bar:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floor", type=float, required=True)
    parser.add_argument("folder")
    parser.add_argument("level")
    args = parser.parse_args()
    failures = 0
    for mode in ("func", "shift"):
        c = read_table(os.path.join(args.folder, f"{args.level}_c_{mode}.txt"))
        c1 = read_table(os.path.join(args.folder, f"{args.level}_c1_{mode}.txt"))
        print(f"mode {mode}: floor {args.floor:.1f} ps (or c's slack where that was lower)")
        print(f"  {'net':32s} {'setup c':>8s} {'c1':>8s} {'hold c':>8s} {'c1':>8s}  result")
        for net in sorted(set(c) | set(c1)):
            if net not in c1:
                print(f"  {net:32s} not in c1's table")
                failures += 1
                continue
            before = c.get(net, ("-", None, "-", None, "-"))
            after = c1[net]
            results = [judge(before[1], after[1], args.floor), judge(before[3], after[3], args.floor)]
            text = "; ".join(f"{kind} {r}" for kind, r in zip(("setup", "hold"), results) if r)
            if after[1] is None and after[3] is None and before[1] is None and before[3] is None:
                text = "untimed (no path through the net)"
            elif not text:
                text = "pass"
            else:
                failures += 1
            show = lambda v: "-" if v is None else f"{v:.1f}"
            print(f"  {net:32s} {show(before[1]):>8s} {show(after[1]):>8s} "
                  f"{show(before[3]):>8s} {show(after[3]):>8s}  {text}")
    if failures:
        print(f"FAIL: {failures} nets break the floor or could not be judged")
        sys.exit(1)
    print("PASS: every path through an edited net meets the floor")


if __name__ == "__main__":
    main()

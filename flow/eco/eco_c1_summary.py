#!/usr/bin/env python3
"""Summary of one run of revision c1's slice ECO stage (make eco-c1-slice), from its work folder.

    eco_c1_summary.py FOLDER THREADS

Prints the seconds of each session, the edited and routed nets, the layers of the new and
removed shapes, the router's violations at its end, the DEF comparison, the DRC counts in the
region of the change before and after, and the SHA-1 of the result's database and DEF. Exits 1
when a step's record is missing or cannot be read, or when the router ended with a violation.
"""
import hashlib
import os
import re
import sys


def read(folder, name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        sys.exit(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def find(pattern, text, name):
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"{name}: no line matching '{pattern}'")
    return match


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    folder, threads = sys.argv[1], sys.argv[2]
    steps = read(folder, "steps.txt")
    apply = read(folder, "eco_c1_apply.txt")
    route = read(folder, "route/route_checks.txt")
    compare_def = read(folder, "compare_def.txt")
    compare_drc = read(folder, "compare_drc.txt")
    region = read(folder, "region.txt").split()

    seconds = {step: int(value) for step, value in re.findall(r"^(\S+): (\d+) s$", steps, re.M)}
    violations = int(find(r"^router violations: (\d+)$", route, "route_checks.txt").group(1))
    print("revision c1 of the slice: metal-only ECO on revision c")
    print(f"threads: {threads}")
    for step, value in seconds.items():
        print(f"  {step}: {value} s")
    print(f"  sessions in all: {sum(seconds.values())} s")
    print(find(r"^start .*$", apply, "eco_c1_apply.txt").group(0))
    print(find(r"^edited nets: .*$", apply, "eco_c1_apply.txt").group(0))
    for line in re.findall(r"^net \S+: (?:trimmed wire|trimming cut|one pin left).*$", apply, re.M):
        print("  " + line)
    print(find(r"^layers of the new shapes: .*$", apply, "eco_c1_apply.txt").group(0))
    print(find(r"^layers of the removed shapes: .*$", apply, "eco_c1_apply.txt").group(0))
    print(f"router violations at its end: {violations}")
    print(find(r"^nets compared: .*$", compare_def, "compare_def.txt").group(0))
    print(f"DRC region (um, before the margin): {' '.join(region)}")
    print("DRC in the region: " + find(r"^violations before .*$", compare_drc, "compare_drc.txt").group(0))
    for name in ("6_final.odb", "6_final.def"):
        print(f"SHA-1 {name}: {sha1(os.path.join(folder, 'result', name))}")
    if violations:
        print(f"FAIL: the router ended with {violations} violations (route/route_drc.rpt)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

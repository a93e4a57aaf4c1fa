#!/usr/bin/env python3
"""Compare two check_drc reports: violations in the second that are not in the first.

A violation is its type, its sources and its box and layer. Prints the counts and each new
violation; exit status 1 when the second report has a violation that the first has not, or when a
report has a violation block that cannot be parsed.

usage: compare_drc.py BEFORE.rpt AFTER.rpt
"""
import re
import sys


def read(path):
    with open(path) as handle:
        text = handle.read()
    blocks = re.split(r"^(?=violation type:)", text, flags=re.M)
    found = []
    for block in blocks:
        if not block.strip():
            continue
        match = re.match(r"violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = (.*)", block)
        if not match:
            raise ValueError(f"{path}: unparsed block '{block[:80]}'")
        sources = " ".join(sorted(match.group(2).split()))
        found.append((match.group(1).strip(), sources, match.group(3).strip()))
    return found


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    before = read(sys.argv[1])
    after = read(sys.argv[2])
    new = [item for item in after if item not in before]
    gone = [item for item in before if item not in after]
    print(f"violations before {len(before)}, after {len(after)}, new {len(new)}, gone {len(gone)}")
    for item in new:
        print("NEW: " + " | ".join(item))
    for item in gone:
        print("GONE: " + " | ".join(item))
    return 1 if new else 0


if __name__ == "__main__":
    sys.exit(main())

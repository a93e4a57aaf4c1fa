#!/usr/bin/env python3
"""Region of an edit, for a region check: the box over the routing points of the edited nets in
one or more DEF files, grown by a margin. Prints "X1 Y1 X2 Y2" in um.

usage: edit_region.py EDITED_NETS.txt MARGIN_UM DEF [DEF ...]
"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    with open(sys.argv[1]) as handle:
        edited = {line.strip() for line in handle if line.strip()}
    margin = float(sys.argv[2])
    xs, ys = [], []
    for path in sys.argv[3:]:
        with open(path) as handle:
            text = handle.read()
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
        for entry in re.split(r";\s*\n", nets):
            words = entry.split()
            if len(words) < 2 or (words[1] not in edited and words[1].replace("\\", "") not in edited):
                continue
            # points: ( x y [ext] ), where * repeats the previous coordinate
            last = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", entry.split(" + ", 1)[-1]):
                if x == "*" or y == "*":
                    if last is None:
                        continue
                    x = last[0] if x == "*" else x
                    y = last[1] if y == "*" else y
                if not re.match(r"^-?\d+$", x) or not re.match(r"^-?\d+$", y):
                    continue
                last = (x, y)
                xs.append(int(x) / units)
                ys.append(int(y) / units)
    if not xs:
        print("no routing points of the edited nets", file=sys.stderr)
        return 1
    print(f"{min(xs) - margin:.3f} {min(ys) - margin:.3f} {max(xs) + margin:.3f} {max(ys) + margin:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

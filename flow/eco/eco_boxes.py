#!/usr/bin/env python3
"""Outlines of the cells that an ECO added or resized, from the DEFs before and after

    python3 flow/eco/eco_boxes.py START.def FINAL.def OUT.txt LEF...

Writes lines 'added|resized x0 y0 x1 y1 NAME' in um for flow/eco/eco_image.py. Fill, decaps and
taps are left out, since the ECO stages remove and place fill."""
import re
import sys

SKIPPED = ('FILLER', 'DECAP', 'TAPCELL')


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r'^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def components(path):
    text = open(path).read()
    units = float(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    cells = {}
    for name, master, x, y, orient in re.findall(
            r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', section, re.S):
        cells[name] = (master, int(x) / units, int(y) / units, orient)
    return cells


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    start, final, out = sys.argv[1:4]
    sizes = macro_sizes(sys.argv[4:])
    before = components(start)
    after = components(final)
    lines = []
    for name, (master, x, y, orient) in sorted(after.items()):
        if master.startswith(SKIPPED):
            continue
        if name not in before:
            kind = 'added'
        elif before[name][0] != master:
            kind = 'resized'
        else:
            continue
        if master not in sizes:
            sys.exit('no LEF size for %s' % master)
        width, height = sizes[master]
        if orient in ('R90', 'R270', 'MXR90', 'MYR90'):
            width, height = height, width
        lines.append('%s %.3f %.3f %.3f %.3f %s' % (kind, x, y, x + width, y + height, name))
    if not lines:
        sys.exit('no cell was added or resized between %s and %s' % (start, final))
    with open(out, 'w') as listing:
        listing.write('\n'.join(lines) + '\n')
    print('%d added, %d resized' % (sum(l.startswith('added') for l in lines), sum(l.startswith('resized') for l in lines)))


if __name__ == '__main__':
    main()

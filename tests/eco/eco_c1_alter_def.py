#!/usr/bin/env python3
"""Seen-to-fail input for the DEF comparison of revision c1's slice ECO stage (compare_def.py):
a copy of a DEF in which the first routed net outside the edited nets has one coordinate moved by
one database unit; in a DEF without routed nets, the first net outside the edited nets with two
or more connections loses its last connection.

usage: eco_c1_alter_def.py IN.def EDITED_NETS.txt OUT.def
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    with open(sys.argv[1]) as handle:
        text = handle.read()
    with open(sys.argv[2]) as handle:
        edited = {line.strip() for line in handle if line.strip()}
    start = text.index("\nNETS ")
    for match in re.finditer(r"\n\s*- (\S+) [^;]*?\+ ROUTED [^;]*?\( (\d+) (\d+) \)", text[start:]):
        name = match.group(1)
        if name in edited or name.replace("\\", "") in edited:
            continue
        position = start + match.start(3)
        value = match.group(3)
        text = text[:position] + str(int(value) + 1) + text[position + len(value):]
        print(f"net {name}: y {value} -> {int(value) + 1}")
        break
    else:
        for match in re.finditer(r"\n\s*- (\S+)((?: \( \S+ \S+ \))+)", text[start:]):
            name = match.group(1)
            connections = re.findall(r" \( \S+ \S+ \)", match.group(2))
            if name in edited or name.replace("\\", "") in edited or len(connections) < 2:
                continue
            position = start + match.end(2) - len(connections[-1])
            text = text[:position] + text[position + len(connections[-1]):]
            print(f"net {name}: connection{connections[-1]} removed")
            break
        else:
            print("no net outside the edited nets to alter")
            return 1
    with open(sys.argv[3], "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

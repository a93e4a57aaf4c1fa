#!/usr/bin/env python3
"""Compare two DEF files of one block net by net, after a metal-only connection edit.

Every net that is not named in the edited-nets file must have the same entry in the NETS section
of both files (pins and routing, character for character after joining its lines), and the
sections other than NETS must be the same. For an edited net the routing statements (one for each
path, split at NEW) are counted: kept, removed, added. Exit status 1 on any difference outside the
edited nets, or on a file that cannot be read.

usage: compare_def.py BEFORE.def AFTER.def EDITED_NETS.txt
"""
import re
import sys


def read_def(path):
    """Return (sections, nets): sections maps a section name to its text (NETS left out),
    nets maps a net name to its entry as one line."""
    with open(path) as handle:
        text = handle.read()
    nets_match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not nets_match:
        raise ValueError(f"{path}: no NETS section")
    rest = text[: nets_match.start()] + text[nets_match.end():]
    sections = {}
    for match in re.finditer(r"^(\w+)( \d+)? ;\n(.*?)^END \1", rest, re.S | re.M):
        sections[match.group(1)] = match.group(3)
    nets = {}
    for entry in re.split(r";\s*\n", nets_match.group(1)):
        entry = " ".join(entry.split())
        if not entry:
            continue
        if not entry.startswith("- "):
            raise ValueError(f"{path}: unparsed NETS entry '{entry[:80]}'")
        name = entry.split()[1]
        nets[name] = entry
    return sections, nets


def statements(entry):
    """Routing statements of a net entry: the path after ROUTED/FIXED and each after NEW."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) (.*)$", entry)
    if not match:
        return []
    body = match.group(2)
    # properties and other attributes that follow the wiring
    body = re.split(r" \+ (?!MASK)", body)[0]
    return [" ".join(part.split()) for part in body.split(" NEW ")]


def pins(entry):
    head = entry.split(" + ")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    before_sections, before = read_def(sys.argv[1])
    after_sections, after = read_def(sys.argv[2])
    with open(sys.argv[3]) as handle:
        edited = {line.strip() for line in handle if line.strip()}
    failures = 0
    for name in sorted(set(before_sections) | set(after_sections)):
        if before_sections.get(name) != after_sections.get(name):
            print(f"FAIL: section {name} differs")
            failures += 1
    # DEF escapes some characters in names; match edited names both ways
    def is_edited(name):
        return name in edited or name.replace("\\", "") in edited

    changed = []
    for name in sorted(set(before) | set(after)):
        if is_edited(name):
            continue
        if before.get(name) != after.get(name):
            changed.append(name)
    print(f"nets compared: {len(set(before) | set(after))}, edited: {len(edited)}, "
          f"other nets with a different entry: {len(changed)}")
    for name in changed[:10]:
        print(f"FAIL: net {name} differs")
    failures += len(changed)
    for name in sorted(edited):
        keys = [key for key in (name, name.replace("[", "\\[").replace("]", "\\]")) if key in after or key in before]
        if not keys:
            print(f"FAIL: edited net {name} is in neither file")
            failures += 1
            continue
        key = keys[0]
        old = statements(before.get(key, ""))
        new = statements(after.get(key, ""))
        kept = sum(1 for item in old if item in new)
        added = sum(1 for item in new if item not in old)
        pins_old = pins(before.get(key, ""))
        pins_new = pins(after.get(key, ""))
        gone = [p for p in pins_old if p not in pins_new]
        joined = [p for p in pins_new if p not in pins_old]
        print(f"edited net {name}: {len(old)} routing statements before, {kept} kept, "
              f"{len(old) - kept} removed, {added} added; pins left {gone}, joined {joined}")
    print(f"failures: {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

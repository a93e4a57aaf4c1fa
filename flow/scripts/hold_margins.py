#!/usr/bin/env python3
"""Hold slack of the repair's estimate against the routed result, endpoint by endpoint and by class.

    hold_margins.py ESTIMATE ROUTED [--near 30] [--cover 99.9] [--signoff STA_TSV [--held ROUTED]]

ESTIMATE and ROUTED are outputs of hold_estimate.tcl (HOLD_STATE=estimate and routed) of one
level and corner; ROUTED should have been written with HOLD_EARLIER=ESTIMATE, so that the delay
of cells added after the tree (hold buffers of the routing steps) can be taken back. Optimism is
the estimate's slack less the routed slack. The proposed margin of a class is its optimism at the
--cover percentile among endpoints whose estimated slack is below --near ps, rounded up to whole
ps. --signoff compares the routed slacks with those of a sign-off run's timing folder (its sta.tsv
of the same corner), best with a ROUTED output read as sign-off reads the SDC (HOLD_SCAN_EN_FREE=0)
given as --held. Exits 1 on a missing or unreadable input and when no endpoint matches.
"""

import argparse
import math
import os
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_endpoints(path, state):
    """Header fields, endpoints {pin: row} and cells {instance: master} of one output"""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    header = {}
    endpoints = {}
    cells = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "state":
                header = dict(zip(fields[::2], fields[1::2]))
            elif fields[0] == "end":
                pin, kind, cell, slack, _, _, added, start, on_path = fields[1:10]
                if kind == "macro":
                    kind = f"macro/{cell}"
                endpoints[pin] = {
                    "class": kind,
                    "slack": float(slack),
                    "added": float(added) if added else 0.0,
                    "start": start,
                    "path": [entry.rsplit(":", 1) for entry in on_path.split(" ") if entry],
                }
            elif fields[0] == "cell":
                cells[fields[1]] = fields[2]
    if header.get("state") != state:
        fail(f"{path} holds state {header.get('state')}, not {state}")
    if not endpoints:
        fail(f"no endpoint in {path}")
    return header, endpoints, cells


def read_signoff(path):
    """Worst hold slack of each endpoint in a sign-off sta.tsv, in ps"""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    slacks = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            # slack min hold|output hold flag slack_ns endpoint startpoint
            pin = fields[5]
            slack = float(fields[4]) * 1000.0
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        fail(f"no hold slack in {path}")
    return slacks


def percentile(values, share):
    """Linear interpolation between the nearest ranks"""
    ordered = sorted(values)
    position = (len(ordered) - 1) * share / 100.0
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary(values, cover):
    if not values:
        return "     0"
    mean = sum(values) / len(values)
    figures = [mean] + [percentile(values, share) for share in (50, 90, 99, cover)] + [max(values)]
    return f"{len(values):6d}" + "".join(f" {value:+8.2f}" for value in figures)


def changed(entry_estimate, entry_routed, cells_estimate, cells_routed):
    """True when a cell on either worst path was added, removed or resized between the states"""
    for name, master in entry_routed["path"]:
        if cells_estimate.get(name) != master:
            return True
    for name, master in entry_estimate["path"]:
        if cells_routed.get(name) != master:
            return True
    return False


def class_order(names):
    """The classes of the repair first, each followed by its paths from ports"""
    first = ["D", "SI", "SE", "gate", "output"]
    parents = [name for name in first if name in names]
    parents += sorted(name for name in names if name not in first and not name.endswith(" from port"))
    ordered = []
    for name in parents:
        ordered += [name] + ([f"{name} from port"] if f"{name} from port" in names else [])
    return ordered


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("estimate")
    parser.add_argument("routed")
    parser.add_argument("--near", type=float, default=30.0)
    parser.add_argument("--cover", type=float, default=99.9)
    parser.add_argument("--signoff")
    parser.add_argument("--held")
    arguments = parser.parse_args()

    estimate_header, estimates, estimate_cells = read_endpoints(arguments.estimate, "estimate")
    routed_header, routeds, routed_cells = read_endpoints(arguments.routed, "routed")
    for key in ("design", "corner", "scan_en"):
        if estimate_header.get(key) != routed_header.get(key):
            fail(f"{key} differs: {estimate_header.get(key)} and {routed_header.get(key)}")
    if not routed_header.get("earlier"):
        print("note: the routed output names no earlier output, so no added delay is taken back")

    matched = sorted(set(estimates) & set(routeds))
    if not matched:
        fail("no endpoint in both outputs")
    print(f"design {estimate_header['design']} corner {estimate_header['corner']} "
          f"scan_en {estimate_header['scan_en']}")
    print(f"endpoints estimate {len(estimates)} routed {len(routeds)} matched {len(matched)} "
          f"only_estimate {len(set(estimates) - set(routeds))} only_routed {len(set(routeds) - set(estimates))}")
    for name in sorted(set(estimates) ^ set(routeds))[:10]:
        side = "estimate" if name in estimates else "routed"
        print(f"  unmatched {side} {name}")

    # Optimism by class: raw, and with the delay of cells added after the tree taken back
    raw = {}
    taken_back = {}
    path_changed = {}
    pairs = {}
    for name in matched:
        estimate = estimates[name]
        routed = routeds[name]
        # Paths from input ports count again on their own: the port budgets' reference register
        # and the pin wire make their estimate differ most
        kinds = [estimate["class"]]
        if "/" not in estimate["start"] and estimate["class"] != "output":
            kinds.append(f"{estimate['class']} from port")
        near = estimate["slack"] < arguments.near
        for kind in kinds:
            pairs.setdefault(kind, []).append((estimate["slack"], routed["slack"] - routed["added"], name))
            for key in ("all", "near"):
                if key == "near" and not near:
                    continue
                raw.setdefault((kind, key), []).append(estimate["slack"] - routed["slack"])
                taken_back.setdefault((kind, key), []).append(
                    estimate["slack"] - (routed["slack"] - routed["added"]))
                if changed(estimate, routed, estimate_cells, routed_cells):
                    path_changed[(kind, key)] = path_changed.get((kind, key), 0) + 1

    kinds = class_order({kind for kind, _ in raw})
    columns = f"{'count':>6} {'mean':>8} {'median':>8} {'p90':>8} {'p99':>8} {'p' + format(arguments.cover, 'g'):>8} {'worst':>8}"
    for title, table in (("estimate less routed slack, ps", raw),
                         ("estimate less routed slack, added cells' delay taken back, ps", taken_back)):
        print()
        print(title)
        print(f"{'class':<28} {'endpoints':<9} {columns} {'changed':>8}")
        for kind in kinds:
            for key, label in (("all", "all"), ("near", f"<{arguments.near:g}")):
                values = table.get((kind, key), [])
                print(f"{kind:<28} {label:<9} {summary(values, arguments.cover)} "
                      f"{path_changed.get((kind, key), 0):8d}")

    # Margin of each class from the near-critical endpoints' optimism
    print()
    print(f"margin: optimism at p{arguments.cover:g} among endpoints estimated below {arguments.near:g} ps, "
          "added delay taken back, rounded up")
    for kind in kinds:
        values = taken_back.get((kind, "near"), [])
        if not values:
            print(f"margin {kind:<28} none (no endpoint estimated below {arguments.near:g} ps)")
            continue
        figure = percentile(values, arguments.cover)
        margin = max(0, math.ceil(figure))
        print(f"margin {kind:<28} {margin:3d} ps "
              f"(p{arguments.cover:g} {figure:+.2f}, worst {max(values):+.2f}, {len(values)} endpoints)")
        # Endpoints that a repair to this margin would leave alone: their lowest routed slack
        untouched = [pair for pair in pairs[kind] if pair[0] >= margin]
        if untouched:
            lowest = min(untouched, key=lambda pair: pair[1])
            below = sum(1 for pair in untouched if pair[1] < 0)
            print(f"       {'':<28} estimated at {margin} ps or more: lowest routed {lowest[1]:+.2f} "
                  f"(estimated {lowest[0]:+.2f}) at {lowest[2]}, {below} below 0")

    # The routed slacks against sign-off's own, endpoint by endpoint
    if arguments.signoff:
        signoff = read_signoff(arguments.signoff)
        if arguments.held:
            held_header, compared, _ = read_endpoints(arguments.held, "routed")
            label = arguments.held
        else:
            held_header, compared, label = routed_header, routeds, arguments.routed
        common = sorted(set(signoff) & set(compared))
        if not common:
            fail("no endpoint in both the routed output and sign-off's")
        print()
        print(f"routed ({label}, scan_en {held_header['scan_en']}) against sign-off ({arguments.signoff})")
        print(f"endpoints routed {len(compared)} sign-off {len(signoff)} matched {len(common)}")
        print(f"{'class':<28} {'count':>6} {'mean':>8} {'max |d|':>8} {'worst here':>10} {'sign-off':>10}")
        by_class = {}
        for name in common:
            by_class.setdefault(compared[name]["class"], []).append(name)
        for kind in class_order(set(by_class)):
            names = by_class[kind]
            differences = [compared[name]["slack"] - signoff[name] for name in names]
            print(f"{kind:<28} {len(names):6d} {sum(differences) / len(differences):+8.3f} "
                  f"{max(abs(value) for value in differences):8.3f} "
                  f"{min(compared[name]['slack'] for name in names):+10.3f} "
                  f"{min(signoff[name] for name in names):+10.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""The top ECO of revision b (flow/eco/eco_top_b.py) gives the same edits in every run.

A new register joins the clock leaf that clocks most of the kept registers of its domain in its
input cone, and a tie goes to the leaf of the highest name. Python randomizes string hashing in each
process, so an order taken from a set changes from run to run; the script is run here under eight
hash seeds on tests/cases/eco_top_leaf_b.v and eco_top_leaf_start.v, whose first new register
reads one kept register on each of two leaves (a tie, leaf_b by name) and whose second reads two on
leaf_a and one on leaf_b (leaf_a by count). The test fails if the edit files differ between seeds or a register is on another leaf.
"""
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, 'flow/eco/eco_top_b.py')
CASES = os.path.join(ROOT, 'tests/cases')
EXPECTED = {'u_apb/sat_clear[0]$_DFF_P_': 'leaf_b', 'u_apb/sat_clear[1]$_DFF_P_': 'leaf_a'}
SEEDS = range(8)


def run(seed, folder):
    flow_home = os.environ.get('FLOW_HOME')
    if not flow_home:
        sys.exit('FAIL: FLOW_HOME is not set (the ASAP7 platform of the flow gives the cell pins)')
    out = os.path.join(folder, 'edits%d.tcl' % seed)
    env = dict(os.environ, PYTHONHASHSEED=str(seed))
    result = subprocess.run([sys.executable, SCRIPT, '--start', os.path.join(CASES, 'eco_top_leaf_start.v'),
                             '--b', os.path.join(CASES, 'eco_top_leaf_b.v'),
                             '--platform', os.path.join(flow_home, 'platforms/asap7'),
                             '--out', out, '--report', os.path.join(folder, 'report%d.txt' % seed)],
                            env=env, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit('FAIL: seed %d: eco_top_b.py exited with %d\n%s' % (seed, result.returncode, result.stderr))
    return open(out).read()


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        edits = {seed: run(seed, folder) for seed in SEEDS}
    first = edits[SEEDS[0]]
    clocks = dict(re.findall(r'^eco_flop \{(\S+)\} \S+ \{CLK \{(\S+)\}', first, re.M))
    if clocks != EXPECTED:
        failures.append('seed %d: new registers on %s, expected %s' % (SEEDS[0], clocks, EXPECTED))
    for seed in SEEDS[1:]:
        if edits[seed] != first:
            failures.append('seed %d: the edits differ from those of seed %d' % (seed, SEEDS[0]))
    for failure in failures:
        print('FAIL: ' + failure)
    if failures:
        sys.exit(1)
    print('eco_top_leaf_test: %d hash seeds, the same edits; new registers on %s' % (len(SEEDS), clocks))


if __name__ == '__main__':
    main()

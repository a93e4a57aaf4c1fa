#!/usr/bin/env python3
# Seen-to-fail runs of the register comparison of revision c1 (flow/eco/c1_registers.py) on edited
# copies of revision c's synthesized netlist:
#   python3 tests/eco/c1_registers_fails.py build/msr_slice/results/asap7/msr_slice/c/1_2_yosys.v [BAD_NETLIST]
# The comparison must fail (exit 1) on a copy without one register and on a copy with a register of
# another name, and pass (exit 0) on the netlist itself, on a copy whose flops are all scan flops and
# on a copy with an added spare flop (spare_*). BAD_NETLIST, if given, is a netlist that must fail,
# such as one synthesized from an RTL that reads the flag as stage_force | round_past; in the run of
# that variant (ORFS synthesis with config_c1.mk, FLOW_VARIANT=c1_or, msr_pack's flag term replaced)
# synthesis recoded stage_select as three one-hot bits a channel, and the comparison failed with
# 6,644 registers against c's 6,636 (24 stage_select registers only in the variant, 16 only in c).

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, 'flow', 'eco', 'c1_registers.py')
FLOP = re.compile(r'^(\s*)DFFHQNx\d_ASAP7_75t_\w+(\s+)(\\\S+|\w+)(\s*\()', re.M)
STAGE_SELECT = re.compile(r'(\\g_slot\[0\]\.g_channel\[0\]\.stage_select)\[1\](\$\S*)')


def compare(c1, c):
    result = subprocess.run([sys.executable, SCRIPT, c1, c], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    return result.returncode, result.stdout


def remove_one_flop(text):
    """The first flop of msr_pack's stage_select removed, with its connections"""
    match = re.search(r'^\s*DFFHQN\S+\s+\\g_slot\[0\]\.g_channel\[0\]\.stage_select\[1\]\S*\s*\(.*?\);\n', text,
                      re.S | re.M)
    if not match:
        raise SystemExit('error: no stage_select[1] flop in the netlist')
    return text[:match.start()] + text[match.end():]


def rename_one_flop(text):
    """stage_select[1] of one channel named stage_select[2], as a one-hot recoding would name it"""
    edited, count = STAGE_SELECT.subn(r'\1[2]\2', text, count=1)
    if count != 1:
        raise SystemExit('error: no stage_select[1] flop in the netlist')
    return edited


def scan_flops(text):
    """Every flop a scan flop, as scan insertion leaves them"""
    edited, count = FLOP.subn(r'\1SDFHx1_ASAP7_75t_L\2\3\4', text)
    if count == 0:
        raise SystemExit('error: no DFFHQN flop in the netlist')
    return edited


def spare_flop(text):
    """A spare flop added to the top module"""
    match = re.search(r'^module msr_slice\(.*?\);\n', text, re.S | re.M)
    if not match:
        raise SystemExit('error: no module msr_slice in the netlist')
    spare = '  SDFHx1_ASAP7_75t_L spare_flop_0 (\n    .CLK(clk),\n    .D(1\'b0)\n  );\n'
    return text[:match.end()] + spare + text[match.end():]


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    c = sys.argv[1]
    text = open(c).read()
    cases = [('the netlist itself', None, 0), ('one register removed', remove_one_flop, 1),
             ('one register renamed', rename_one_flop, 1), ('scan flops', scan_flops, 0),
             ('a spare flop added', spare_flop, 0)]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for title, edit, expected in cases:
            path = c
            if edit:
                path = os.path.join(folder, 'edited.v')
                with open(path, 'w') as handle:
                    handle.write(edit(text))
            code, output = compare(path, c)
            last = output.strip().splitlines()[-1] if output.strip() else ''
            verdict = 'as expected' if code == expected else 'NOT AS EXPECTED'
            print('%s: exit %d (%s), %s' % (title, code, last, verdict))
            failures += code != expected
    if len(sys.argv) == 3:
        code, output = compare(sys.argv[2], c)
        print(output.rstrip())
        verdict = 'as expected' if code == 1 else 'NOT AS EXPECTED'
        print('%s: exit %d, %s' % (sys.argv[2], code, verdict))
        failures += code != 1
    print('PASS' if failures == 0 else 'FAIL: %d cases not as expected' % failures)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

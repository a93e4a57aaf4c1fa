#!/usr/bin/env python3
# Seen-to-fail runs of revision c1's slice bench: msr_pack of the patched copy (make rev-c1) with one edit
# of the flag, and the nonfinite run, which must fail on each edit and pass on the copy as it is.
#   python3 tests/eco/c1_flag_mutants.py [--rev build/rev/c1] [--out build/rev/c1/mutants] [MUTANT ...]
# With --b-bench build/rev/b, revision b's slice bench and vectors run on c1's RTL instead, every run of
# designs/msr_slice_b.json: a run must fail exactly when its vectors hold a pixel with an infinity or NaN
# code that revision b's flag bits leave clear.
# The benches are built with Verilator as sign-off builds them (--binary --timing) and run from the
# repository root. Exit 0 when every run ends as expected.

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DESIGN_FILES = ['msr_pkg.sv', 'msr_icg.sv', 'msr_sram_128x64.sv', 'msr_xbar.sv', 'msr_lane.sv', 'msr_pack.sv',
                'msr_lbw.sv', 'msr_sched.sv', 'msr_seq.sv', 'msr_slice.sv']
# models of the kit's cells that the RTL instantiates
MODELS = ['tb/models/fakeram7_128x64.sv', 'tests/scan/ICGx2_ASAP7_75t_L.v']

# name: (text of msr_pack.sv, its replacement, runs that must fail)
MUTANTS = {
    # the second converter counts in a beat of one pixel, which holds the next lane's pixel there
    'keep': ('(&stage_keep) & ((|channel_saturated[1]) | (|channel_nonfinite[1]))',
             '((|channel_saturated[1]) | (|channel_nonfinite[1]))', ['nonfinite']),
    # revision b's flag: infinity and NaN codes set nothing
    'b_rule': ('assign channel_nonfinite[s][h] = stage_force & !(&stage_select);',
               "assign channel_nonfinite[s][h] = 1'b0;", ['nonfinite']),
    # a set wins over the reset
    'set_over_reset': ('''    if (rst) begin
      sat_flag <= 1'b0;
    end else begin
      sat_flag <= sat_event | sat_flag & !sat_clear;
    end''', '''    sat_flag <= sat_event | !rst & sat_flag & !sat_clear;''', ['nonfinite']),
}
CONTROL_RUNS = ['nonfinite']


def build(rev, rtl, out):
    """The slice bench and vectors of a revision on the RTL folder given; returns the binary"""
    sources = [os.path.join(rtl, name) for name in DESIGN_FILES] + [os.path.join(rev, model) for model in MODELS]
    sources.append(os.path.join(rev, 'tb', 'msr_slice_tb.sv'))
    cases = os.path.relpath(os.path.join(rev, 'tests', 'cases'), ROOT)
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style', '--top-module',
               'msr_slice_tb', '-j', '4', '--Mdir', os.path.join(out, 'obj'), '+define+MSR_CASES="%s"' % cases]
    with open(os.path.join(out, 'build.log'), 'w') as log:
        result = subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit('error: the bench did not build, see %s' % os.path.join(out, 'build.log'))
    return os.path.join(out, 'obj', 'Vmsr_slice_tb')


def run(binary, test, out):
    """'pass' or 'fail' of one run, as sign-off judges it (a time-out fails), and its first error"""
    log = os.path.join(out, test + '.log')
    with open(log, 'w') as handle:
        try:
            subprocess.run([binary, '+test=' + test, '+period_ns=0.893'], cwd=ROOT, stdout=handle,
                           stderr=subprocess.STDOUT, timeout=300)
        except subprocess.TimeoutExpired:
            return 'fail', 'time-out'
    lines = open(log).read().splitlines()
    errors = [line for line in lines if line.startswith(('ERROR', 'BENCH FAIL', '%Error')) or 'Assertion failed' in line]
    passed = any(line.startswith('BENCH PASS') for line in lines) and not errors
    return ('pass' if passed else 'fail'), (errors[0] if errors else '')


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith('//')]


def nonfinite_unflagged(cases, test):
    """Pixels of a run with an infinity or NaN code whose flag bit is clear (none without flag bits)"""
    pixels = read_hex(os.path.join(cases, 'slice_%s_px.hex' % test))
    path = os.path.join(cases, 'slice_%s_sat.hex' % test)
    bits = read_hex(path)[1:] if os.path.isfile(path) else [0] * len(pixels)
    codes = (0x7C00, 0xFC00, 0x7E00)
    return sum(1 for pixel, bit in zip(pixels, bits)
               if not bit & 1 and any((pixel >> (16 * channel)) & 0xFFFF in codes for channel in range(4)))


def b_bench(args):
    """Revision b's bench and vectors on c1's RTL"""
    design = json.load(open(os.path.join(ROOT, 'designs', 'msr_slice_b.json')))
    tests = [entry.split('=', 1)[1] for entry in design['bench']['plusargs']]
    out = os.path.join(args.out, 'b_bench')
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    binary = build(args.b_bench, os.path.join(args.rev, 'rtl'), out)
    failures = 0
    for test in tests:
        unflagged = nonfinite_unflagged(os.path.join(args.b_bench, 'tests', 'cases'), test)
        expected = 'fail' if unflagged else 'pass'
        verdict, first = run(binary, test, out)
        ok = verdict == expected
        failures += not ok
        print('b bench on c1, run %s: %s (expected %s: %d pixels with an infinity or NaN code and a clear flag bit)%s%s'
              % (test, verdict, expected, unflagged, '' if ok else ' NOT AS EXPECTED', ': ' + first if first else ''))
    print('PASS' if failures == 0 else 'FAIL: %d runs not as expected' % failures)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description='c1 flag mutants against the nonfinite run')
    parser.add_argument('--rev', default=os.path.join(ROOT, 'build', 'rev', 'c1'))
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'rev', 'c1', 'mutants'))
    parser.add_argument('--b-bench', help="revision b's patched copy, whose bench runs on c1's RTL")
    parser.add_argument('mutants', nargs='*', default=sorted(MUTANTS))
    args = parser.parse_args()
    if args.b_bench:
        return b_bench(args)

    pack = os.path.join(args.rev, 'rtl', 'msr_pack.sv')
    if not os.path.isfile(pack):
        raise SystemExit('error: %s does not exist (make rev-c1)' % pack)
    text = open(pack).read()
    failures = 0
    for name in ['control'] + args.mutants:
        out = os.path.join(args.out, name)
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)
        if name == 'control':
            rtl = os.path.join(args.rev, 'rtl')
            tests, expected = CONTROL_RUNS, 'pass'
        else:
            if name not in MUTANTS:
                raise SystemExit('error: no mutant %s' % name)
            old, new, tests = MUTANTS[name]
            if text.count(old) != 1:
                raise SystemExit('error: mutant %s: its text is not in msr_pack.sv once' % name)
            rtl = os.path.join(out, 'rtl')
            shutil.copytree(os.path.join(args.rev, 'rtl'), rtl)
            with open(os.path.join(rtl, 'msr_pack.sv'), 'w') as handle:
                handle.write(text.replace(old, new))
            expected = 'fail'
        binary = build(args.rev, rtl, out)
        for test in tests:
            verdict, first = run(binary, test, out)
            ok = verdict == expected
            failures += not ok
            print('%s, run %s: %s (expected %s)%s%s' % (name, test, verdict, expected, '' if ok else ' NOT AS EXPECTED',
                                                        ': ' + first if first else ''))
    print('PASS' if failures == 0 else 'FAIL: %d runs not as expected' % failures)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

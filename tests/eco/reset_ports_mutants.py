#!/usr/bin/env python3
# Seen-to-fail runs of the top bench's port checks in a reset: the RTL of a revision's patched copy (make
# rev-a) with one of the terms that hold a port register low in a reset taken out. Each such mutant must fail
# the runs listed with it; the copy as it is must pass them. The RTL before these terms (all five out) must
# fail the reset_ports and reset_apb runs too.
#   python3 tests/eco/reset_ports_mutants.py [--rev build/rev/a] [--out build/rev/a/reset_mutants] [MUTANT ...]
# The benches are built with Verilator as sign-off builds them (--binary --timing) and run from the
# repository root with a fixed seed. Exit 0 when every run ends as expected.

import argparse
import json
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
# models of the kit's cells and the macros that the RTL instantiates
MODELS = ['tb/models/fakeram7_128x64.sv', 'tb/models/fakeram7_64x256.sv', 'tb/models/fakeram_256x64.sv',
          'tests/scan/ICGx2_ASAP7_75t_L.v']

# the four terms: (file, text, text without the term)
TERMS = {
    'cmd_ready': ('msr_dist.sv', 'cmd_ready <= ~&cmd_entry_valid_next & ~rst_stage;',
                  'cmd_ready <= ~&cmd_entry_valid_next;'),
    'smp_ready': ('msr_dist.sv', 'smp_ready <= ~&smp_entry_valid_next & ~rst_stage;',
                  'smp_ready <= ~&smp_entry_valid_next;'),
    'wr_valid': ('msr_rob.sv', 'wr_valid <= (port_load | (wr_valid & ~wr_ready)) & ~rst_stage;',
                 'wr_valid <= port_load | (wr_valid & ~wr_ready);'),
    'apb_pready': ('msr_apb.sv', 'apb_pready <= done & !prst_stage;', 'apb_pready <= done;'),
    'apb_pslverr': ('msr_apb.sv', 'apb_pslverr <= (done_err | done_ok & resp_err) & !prst_stage;',
                    'apb_pslverr <= done_err | done_ok & resp_err;'),
}
# mutant: (terms taken out, runs that must fail)
MUTANTS = {
    'cmd_ready': (['cmd_ready'], ['reset_ports']),
    'smp_ready': (['smp_ready'], ['reset_ports']),
    'wr_valid': (['wr_valid'], ['reset_ports']),
    'apb_pready': (['apb_pready'], ['reset_apb']),
    'apb_pslverr': (['apb_pslverr'], ['reset_apb']),
    'none': (sorted(TERMS), ['reset_ports', 'reset_apb']),
}
CONTROL_RUNS = ['reset_ports', 'reset_apb']
SEED = 1


def build(rev, rtl, out):
    """The top bench of a revision on the RTL folder given; returns the binary"""
    design = json.load(open(os.path.join(ROOT, 'designs', 'msr_top.json')))
    sources = [os.path.join(rtl, os.path.basename(name)) for name in design['files']]
    sources += [os.path.join(ROOT, model) for model in MODELS]
    sources.append(os.path.join(rev, 'tb', 'msr_top_tb.sv'))
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style', '--top-module',
               'msr_top_tb', '-j', '4', '--Mdir', os.path.join(out, 'obj')]
    with open(os.path.join(out, 'build.log'), 'w') as log:
        result = subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit('error: the bench did not build, see %s' % os.path.join(out, 'build.log'))
    return os.path.join(out, 'obj', 'Vmsr_top_tb')


def run(binary, test, out):
    """'pass' or 'fail' of one run, as sign-off judges it (a time-out fails), and its first error"""
    log = os.path.join(out, test + '.log')
    with open(log, 'w') as handle:
        try:
            subprocess.run([binary, '+test=' + test, '+seed=%d' % SEED], cwd=ROOT, stdout=handle,
                           stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            return 'fail', 'time-out'
    lines = open(log).read().splitlines()
    errors = [line for line in lines if line.startswith(('ERROR', 'BENCH FAIL', '%Error')) or 'Assertion failed' in line]
    passed = any(line.startswith('BENCH PASS') for line in lines) and not errors
    return ('pass' if passed else 'fail'), (errors[0] if errors else '')


def prepare(rev, name, out):
    """RTL folder of a mutant (a copy with its terms taken out), the runs and their expected verdict"""
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    if name == 'control':
        return os.path.join(rev, 'rtl'), CONTROL_RUNS, 'pass'
    terms, tests = MUTANTS[name]
    rtl = os.path.join(out, 'rtl')
    shutil.copytree(os.path.join(rev, 'rtl'), rtl)
    for term in terms:
        filename, old, new = TERMS[term]
        path = os.path.join(rtl, filename)
        text = open(path).read()
        if text.count(old) != 1:
            raise SystemExit('error: mutant %s: the text of term %s is not in %s once' % (name, term, filename))
        with open(path, 'w') as handle:
            handle.write(text.replace(old, new))
    return rtl, tests, 'fail'


def check(rev, name, out):
    rtl, tests, expected = prepare(rev, name, out)
    binary = build(rev, rtl, out)
    lines = []
    failures = 0
    for test in tests:
        verdict, first = run(binary, test, out)
        ok = verdict == expected
        failures += not ok
        lines.append('%s, run %s: %s (expected %s)%s%s' % (name, test, verdict, expected,
                                                           '' if ok else ' NOT AS EXPECTED',
                                                           ': ' + first if first else ''))
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description='port registers in a reset: mutants of the mend')
    parser.add_argument('--rev', default=os.path.join(ROOT, 'build', 'rev', 'a'))
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'rev', 'a', 'reset_mutants'))
    parser.add_argument('--jobs', type=int, default=3)
    parser.add_argument('mutants', nargs='*', default=sorted(MUTANTS))
    args = parser.parse_args()
    for name in args.mutants:
        if name not in MUTANTS:
            raise SystemExit('error: no mutant %s' % name)
    if not os.path.isfile(os.path.join(args.rev, 'tb', 'msr_top_tb.sv')):
        raise SystemExit('error: %s holds no top bench (make rev-a)' % args.rev)
    names = ['control'] + args.mutants
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda name: check(args.rev, name, os.path.join(args.out, name)), names))
    failures = 0
    for count, lines in results:
        failures += count
        for line in lines:
            print(line)
    print('PASS' if failures == 0 else 'FAIL: %d runs not as expected' % failures)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

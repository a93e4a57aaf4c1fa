#!/usr/bin/env python3
# Registers of revision c1's synthesized slice against revision c's netlist (synthesized or routed)
#
# Revision c1 is made as a metal-only ECO on revision c's routed layout, with spare gates and no new
# register, so c1's netlist must hold exactly c's registers. Synthesis may recode a register whose
# readers change (msr_pack's stage_select: three one-hot bits in revision a, two binary bits from
# revision b on), and such a change shows here as registers present on one side only.
#
#   c1_registers.py C1_NETLIST C_NETLIST [--c-synth C_SYNTHESIZED] [--top msr_slice] [--exact]
#
# Both netlists are flattened from the top module, hierarchy levels joined by '/', as the routed
# netlist names them. A scan flop (SDFH*) and a plain flop (DFFH*) of one register compare equal;
# the spare cells of c's routed layout (spare_*) are left out. A netlist given as .odb is written out
# as Verilog by OpenROAD first.
#
# Registers pair by instance name. Two separate syntheses also name registers differently where the
# RTL names carry no information, because Yosys numbers its cells over the whole design, so that a
# change in one unit moves the numbers and choices in the others:
# - of two equivalent RTL registers that Yosys merges, either name may be kept (msr_lbw's
#   row_slot[0][k] and row_base[0][4+k]); such registers pair by the named net that their output
#   drives, directly or through one or two inverters or buffers, in the same unit. The layout flow
#   renames those nets as it buffers them, so against c's routed netlist the nets are taken from c's
#   synthesized netlist (--c-synth), whose instance names the layout keeps;
# - registers that Yosys creates without an RTL name (_NNNN_) pair by their count in each unit.
# Every such pair is listed. --exact pairs by instance name alone.
#
# Exit 0 when every register pairs, 1 on any difference, 2 when a netlist cannot be read or holds no
# register.

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

MODULE = re.compile(r'^\s*module\s+(\\\S+|\w+)\s*[(;].*?^\s*endmodule', re.S | re.M)
# master, instance name and connections of a cell or module instance
INSTANCE = re.compile(r'^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'endmodule', 'supply0',
            'supply1', 'tri', 'wand', 'wor'}

# Register classes by cell name: the clock edge and the kind of element, not the size, the Vt or
# whether the flop has a scan input
CLASSES = (
    (re.compile(r'^(DFFH|SDFH)'), 'flop, rising edge'),
    (re.compile(r'^(DFFL|SDFL)'), 'flop, falling edge'),
    (re.compile(r'^ASYNC_DFFH'), 'flop with asynchronous set and reset'),
    (re.compile(r'^DHL'), 'latch, open high'),
    (re.compile(r'^DLL'), 'latch, open low'),
)
OUTPUT_PINS = ('Q', 'QN')
REPEATERS = re.compile(r'^(INV|BUF|HB)')
# Names that synthesis and the layout flow give on their own: no RTL name
ANONYMOUS = re.compile(r'^(_\d+_|net\d+|clknet_.*|split\d+|rebuffer\d+|hold\d+|place\d+|wire\d+)$')


def plain(name):
    """Instance, net or module name without the Verilog escape; OpenROAD's escaped brackets and
    separators inside a name lose their backslashes"""
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return re.sub(r'\\([\[\]/.$])', r'\1', name)


def leaf(name):
    return name.split('/')[-1]


def register_class(master):
    for pattern, kind in CLASSES:
        if pattern.match(master):
            return kind
    return None


def read_modules(path):
    """{module: [(master, instance, {pin: net})]} of a structural Verilog file"""
    text = open(path).read()
    modules = {}
    for match in MODULE.finditer(text):
        body = match.group(0)
        # the header runs to the first semicolon; instances follow it
        cells = []
        for cell in INSTANCE.finditer(body, body.index(';') + 1):
            master, instance, connections = cell.groups()
            if master in KEYWORDS:
                continue
            pins = {pin.group(1): plain(pin.group(2)) for pin in PIN.finditer(connections) if pin.group(2)}
            cells.append((plain(master), plain(instance), pins))
        modules[plain(match.group(1))] = cells
    return modules


def odb_to_verilog(path, folder):
    """A routed database written out as Verilog by OpenROAD"""
    out = os.path.join(folder, os.path.basename(path) + '.v')
    script = os.path.join(folder, 'write.tcl')
    with open(script, 'w') as handle:
        handle.write('read_db {%s}\nwrite_verilog {%s}\n' % (path, out))
    subprocess.run(['openroad', '-exit', '-no_init', '-threads', '1', script], check=True,
                   stdout=subprocess.DEVNULL)
    return out


class Register:
    def __init__(self, name, kind, outputs):
        self.name = name
        self.kind = kind
        # named nets that the register drives, with their full paths
        self.outputs = outputs

    def scope(self):
        return self.name.rsplit('/', 1)[0] if '/' in self.name else ''


def module_registers(cells, prefix):
    """Registers among one module's cells, with the named nets on their outputs"""
    loads = collections.defaultdict(list)
    for master, _, pins in cells:
        if REPEATERS.match(master):
            for pin, net in pins.items():
                if pin == 'A':
                    loads[net].append(pins)

    def named_outputs(net, depth):
        names = set()
        if not ANONYMOUS.match(leaf(net)):
            names.add(prefix + net)
        if depth > 0:
            for pins in loads.get(net, []):
                if 'Y' in pins:
                    names |= named_outputs(pins['Y'], depth - 1)
        return names

    found = []
    for master, instance, pins in cells:
        kind = register_class(master)
        if kind is None:
            continue
        outputs = set()
        for pin in OUTPUT_PINS:
            if pin in pins:
                outputs |= named_outputs(pins[pin], 2)
        found.append(Register(prefix + instance, kind, frozenset(outputs)))
    return found


def registers(path, top):
    """{flat instance name: Register} of the netlist under its top module, and the spare count"""
    with tempfile.TemporaryDirectory() as folder:
        if path.endswith('.odb'):
            path = odb_to_verilog(path, folder)
        modules = read_modules(path)
    if top not in modules:
        raise SystemExit('error: no module %s in %s' % (top, path))
    found = {}
    spares = 0

    def walk(module, prefix, depth):
        nonlocal spares
        if depth > 64:
            raise SystemExit('error: hierarchy deeper than 64 levels in %s' % path)
        cells = modules[module]
        for master, instance, _ in cells:
            if master in modules:
                walk(master, prefix + instance + '/', depth + 1)
        for register in module_registers([cell for cell in cells if cell[0] not in modules], prefix):
            # spare cells of the routed layout are no register of the design
            if leaf(register.name).startswith('spare_'):
                spares += 1
                continue
            found[register.name] = register

    walk(top, '', 0)
    return found, spares


def pair_registers(c1, c, exact):
    """(pairs matched otherwise than by name as (rule, c name, c1 name), c1 names left, c names left)"""
    left_c1 = sorted(set(c1) - set(c))
    left_c = sorted(set(c) - set(c1))
    pairs = []
    if exact:
        return pairs, left_c1, left_c

    # merged equivalent registers: the same named output net, met once on each side
    def by_output(names, table):
        keys = collections.defaultdict(list)
        for name in names:
            if table[name].outputs:
                keys[table[name].outputs].append(name)
        return {key: found[0] for key, found in keys.items() if len(found) == 1}

    outputs_c1 = by_output(left_c1, c1)
    outputs_c = by_output(left_c, c)
    for key in sorted(set(outputs_c1) & set(outputs_c), key=sorted):
        pairs.append(('same output net %s' % ', '.join(sorted(key)), outputs_c[key], outputs_c1[key]))
    matched_c1 = {pair[2] for pair in pairs}
    matched_c = {pair[1] for pair in pairs}
    left_c1 = [name for name in left_c1 if name not in matched_c1]
    left_c = [name for name in left_c if name not in matched_c]

    # registers without an RTL name: by count in each unit and register class
    def anonymous(names, table):
        groups = collections.defaultdict(list)
        for name in names:
            if ANONYMOUS.match(leaf(name)):
                groups[(table[name].scope(), table[name].kind)].append(name)
        return groups

    groups_c1 = anonymous(left_c1, c1)
    groups_c = anonymous(left_c, c)
    for key in sorted(set(groups_c1) & set(groups_c)):
        if len(groups_c1[key]) == len(groups_c[key]):
            for name_c, name_c1 in zip(sorted(groups_c[key]), sorted(groups_c1[key])):
                pairs.append(('no RTL name, %d in %s' % (len(groups_c[key]), key[0] or 'the top'), name_c, name_c1))
    matched_c1 = {pair[2] for pair in pairs}
    matched_c = {pair[1] for pair in pairs}
    left_c1 = [name for name in left_c1 if name not in matched_c1]
    left_c = [name for name in left_c if name not in matched_c]
    return pairs, left_c1, left_c


def main():
    parser = argparse.ArgumentParser(description='Registers of c1 against c')
    parser.add_argument('c1', help="revision c1's netlist (synthesized)")
    parser.add_argument('c', help="revision c's netlist: 1_2_yosys.v, 6_final.v or 6_final.odb")
    parser.add_argument('--c-synth', help="revision c's synthesized netlist, for the named output nets of c's "
                        "registers when C_NETLIST is a routed one")
    parser.add_argument('--top', default='msr_slice')
    parser.add_argument('--exact', action='store_true', help='pair registers by instance name alone')
    parser.add_argument('--show', type=int, default=40, help='names listed for each kind of difference')
    args = parser.parse_args()

    for path in (args.c1, args.c) + ((args.c_synth,) if args.c_synth else ()):
        if not os.path.isfile(path):
            print('error: %s does not exist' % path)
            return 2
    c1, c1_spares = registers(args.c1, args.top)
    c, c_spares = registers(args.c, args.top)
    print('c1: %d registers in %s' % (len(c1), args.c1))
    print('c:  %d registers in %s (%d spare registers left out)' % (len(c), args.c, c_spares))
    if c1_spares:
        print('note: %d spare registers left out of c1' % c1_spares)
    if not c1 or not c:
        print('error: a netlist holds no register')
        return 2
    if args.c_synth:
        synthesized, _ = registers(args.c_synth, args.top)
        named = [name for name in c if name in synthesized]
        for name in named:
            c[name].outputs = synthesized[name].outputs
        print('c:  output nets of %d of its registers from %s' % (len(named), args.c_synth))

    pairs, only_c1, only_c = pair_registers(c1, c, args.exact)
    print('%d registers pair by instance name' % len(set(c1) & set(c)))
    if pairs:
        print('%d registers pair otherwise (c name, c1 name):' % len(pairs))
        for rule, name_c, name_c1 in pairs:
            print('  %s, %s: %s' % (name_c, name_c1, rule))
    for title, names in (('only in c1', only_c1), ('only in c', only_c)):
        if names:
            print('%s: %d' % (title, len(names)))
            for name in names[:args.show]:
                print('  %s' % name)
            if len(names) > args.show:
                print('  ... %d more' % (len(names) - args.show))
    paired = [(name, name) for name in set(c1) & set(c)] + [(name_c, name_c1) for _, name_c, name_c1 in pairs]
    changed = sorted((name_c, name_c1) for name_c, name_c1 in paired if c[name_c].kind != c1[name_c1].kind)
    if changed:
        print('register class changed: %d' % len(changed))
        for name_c, name_c1 in changed[:args.show]:
            print('  %s: c %s, c1 %s' % (name_c1, c[name_c].kind, c1[name_c1].kind))
    if len(c1) != len(c) or only_c1 or only_c or changed:
        print('FAIL: the registers of c1 differ from those of c')
        return 1
    print('PASS: c1 holds the %d registers of c' % len(c))
    return 0


if __name__ == '__main__':
    sys.exit(main())

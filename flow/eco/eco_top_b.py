#!/usr/bin/env python3
# Gate-level edits of revision b (SAT register) on the top's routed netlist
#
# The register block of the resynthesized b netlist (msr_apb) gives the new registers, the logic
# that feeds them and the product terms that the SAT read adds to kept registers. Registers pair by
# name, block ports through the top's nets. No simulation: sign-off's equivalence check proves the
# edits.

import argparse
import glob
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCOPE = 'u_apb/'
INSTANCE = 'u_apb'
MODULE = 'msr_apb$msr_top.u_apb'
TOP = 'msr_top'
NEW_PREFIX = SCOPE + 'eco_b_'
SCAN_FLOP = 'SDFHx1_ASAP7_75t_L'
# a new cell that drives a slice pin across the spine gets this size in place of the b netlist's
LONG_NET_INVERTER = 'INVx3_ASAP7_75t_R'
# the gate that ORs a new product term into a kept register's input
TERM_GATE = 'AO21x1_ASAP7_75t_R'


def is_flop(master):
    return master.startswith(('SDFH', 'DFFH'))


def is_buffer(master):
    return master.startswith(('BUF', 'HB'))


def platform_liberty(platform_dir):
    # one corner of each of the three Vt that the top uses
    paths = [path for path in sorted(glob.glob(os.path.join(platform_dir, 'lib', 'NLDM', '*_TT_*')))
             if re.search(r'_(LVT|RVT|SLVT)_', path) and 'SRAM' not in path]
    return netlist.read_liberty(paths)


class Start:
    """Connectivity of the start netlist; a pin that no Liberty file describes is neither driver nor load"""

    def __init__(self, path, liberty):
        self.cells = netlist.read_module(path)
        self.liberty = liberty
        self.on_net = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                self.on_net.setdefault(net, []).append((name, pin))

    def direction(self, master, pin):
        pins = self.liberty.get(master)
        return pins[pin][0] if pins and pin in pins else None

    def driver(self, net):
        for name, pin in self.on_net.get(net, []):
            if self.direction(self.cells[name][0], pin) == 'output':
                return name, pin
        return None

    def loads(self, net):
        return [(name, pin) for name, pin in self.on_net.get(net, [])
                if self.direction(self.cells[name][0], pin) == 'input']


class Eco:
    def __init__(self, args):
        self.args = args
        self.log = open(args.report, 'w')
        self.liberty = platform_liberty(args.platform)
        macros = netlist.read_liberty(args.macros) if args.macros else {}
        self.a = Start(args.start, dict(self.liberty, **macros))
        self.b = netlist.Design(netlist.read_module(args.b, '\\' + MODULE), self.liberty)
        self.ports = netlist.instance_ports(args.b, TOP, INSTANCE)
        self.ops = []
        self.new_cells = []
        self.new_nets = 0
        self.copied = {}

    def say(self, text):
        print(text)
        self.log.write(text + '\n')

    def a_register(self, b_name):
        name = SCOPE + b_name
        if name in self.a.cells and is_flop(self.a.cells[name][0]):
            return name
        return None

    def add_cell(self, master, connections):
        cell = [NEW_PREFIX + 'cell%d' % (len(self.new_cells) + 1), master, connections]
        self.new_cells.append(cell)
        self.ops.append(('cell', cell))

    def new_net(self):
        self.new_nets += 1
        return NEW_PREFIX + 'net%d' % self.new_nets

    def resolve(self, b_net):
        """Start net of a b net: a kept register's output, a block input, or a copy of the b gate"""
        if b_net in self.copied:
            return self.copied[b_net]
        driver = self.b.driver.get(b_net)
        if driver is None:
            top_net = self.ports.get(b_net)
            if top_net is None or top_net not in self.a.on_net:
                raise SystemExit('block input %s: no net %s in the start netlist' % (b_net, top_net))
            result = top_net
        else:
            name, pin = driver
            master, pins = self.b.cells[name]
            if is_flop(master):
                kept = self.a_register(name)
                result = self.a.cells[kept][1]['QN'] if kept else self.new_net()
            elif is_buffer(master):
                # buffers are not copied: the new logic sits beside the registers it reads
                result = self.resolve(pins['A'])
            else:
                if master not in self.b.functions:
                    raise SystemExit('cannot copy %s (%s)' % (name, master))
                result = self.new_net()
                self.copied[b_net] = result
                connections = {}
                for p, n in pins.items():
                    if self.b.pin_direction(master, p) == 'input':
                        connections[p] = self.resolve(n)
                    elif n != b_net:
                        raise SystemExit('cell %s has a second output' % name)
                    else:
                        connections[p] = result
                self.add_cell(master, connections)
        self.copied[b_net] = result
        return result

    def new_inputs(self):
        """Block inputs of b whose start net nothing reads"""
        found = {}
        for port, top_net in self.ports.items():
            if port in self.b.driver or port not in self.b.loads:
                continue
            if not self.a.loads(top_net):
                found[port] = top_net
        return found

    def run(self):
        b_flops = {name: pins for name, (master, pins) in self.b.cells.items() if is_flop(master)}
        new_registers = sorted(name for name in b_flops if not self.a_register(name))
        a_names = set(n[len(SCOPE):] for n, (m, _) in self.a.cells.items()
                      if n.startswith(SCOPE) and is_flop(m))
        removed = sorted(a_names - set(b_flops))
        if removed:
            raise SystemExit('registers of the start without a b register: %s' % removed)
        inputs = self.new_inputs()
        self.say('new registers: %s' % new_registers)
        self.say('new block inputs: %s' % sorted(inputs.items()))

        # new registers: their input cones copied, the clock leaf of the kept registers of their domain
        # that the cone reads
        self.flops = []
        for name in new_registers:
            pins = b_flops[name]
            d_net = self.resolve(pins['D'])
            q_net = self.copied.get(pins['QN']) or self.new_net()
            self.copied[pins['QN']] = q_net
            leaves = Counter()
            for kept in self.cone_registers(pins['D']):
                if self.b.cells[kept][1]['CLK'] == pins['CLK']:
                    leaves[self.a.cells[self.a_register(kept)][1]['CLK']] += 1
            if not leaves:
                raise SystemExit('no kept register of the clock of %s in its cone' % name)
            # most kept registers, a tie to the highest name (clknet_leaf_43_clk_regs against
            # clknet_leaf_42_clk_regs for the SAT clear registers, the leaf of the signed-off layout);
            # the cone is a set, whose order changes from run to run with Python's string hashing
            leaf = max(leaves, key=lambda net: (leaves[net], net))
            self.flops.append((SCOPE + name, {'CLK': leaf, 'D': d_net, 'QN': q_net}))
            self.say('register %s: clock %s' % (SCOPE + name, leaf))

        # kept registers whose input reads a new block input: the b gate adds a product term with it
        # to the old function, so an AO21 adds the term to the start's input net
        for name in sorted(b_flops):
            kept = self.a_register(name)
            if not kept:
                continue
            d_net = b_flops[name]['D']
            if not (self.cone_inputs(d_net) & set(inputs)):
                continue
            gate, _ = self.b.driver[d_net]
            master, pins = self.b.cells[gate]
            term = [p for p in pins if p.startswith('A') and pins[p] in inputs]
            if not re.match(r'AO2\d*x', master) or len(term) != 1 or \
                    any(pins[p] in inputs for p in pins if not p.startswith('A')):
                raise SystemExit('%s: the new input does not enter as a product term (%s)' % (name, master))
            partner = [p for p in pins if p.startswith('A') and p not in term and p in ('A1', 'A2')]
            if len(partner) != 1:
                raise SystemExit('%s: product term of %s is not two-input' % (name, master))
            new_net = self.new_net()
            self.add_cell(TERM_GATE, {'A1': self.resolve(pins[term[0]]), 'A2': self.resolve(pins[partner[0]]),
                                      'B': self.a.cells[kept][1]['D'], 'Y': new_net})
            self.ops.append(('connect', kept, 'D', new_net))
            self.say('register %s: input ORed with %s & %s' % (kept, pins[term[0]], pins[partner[0]]))

        for name, pins in self.flops:
            self.ops.append(('flop', name, SCAN_FLOP, pins))

        # new block outputs: the slice pins that b connects to them leave their tie cells
        outputs = {port: top for port, top in self.ports.items() if port in self.b.driver}
        self.removed = []
        for slice_name in sorted(n for n, (m, _) in self.a.cells.items() if m == 'msr_slice'):
            for pin, top_net in netlist.instance_ports(self.args.b, TOP, slice_name).items():
                ports = [p for p, t in outputs.items() if t == top_net]
                if not ports:
                    continue
                old = self.a.cells[slice_name][1].get(pin)
                net = self.resolve(ports[0])
                if old == net:
                    continue
                self.ops.append(('connect', slice_name, pin, net))
                driver = self.a.driver(old)
                if driver and self.a.cells[driver[0]][0].startswith('TIE') and \
                        all(n == slice_name for n, _ in self.a.loads(old)):
                    self.removed.append(driver[0])
                    self.ops.append(('remove', driver[0]))
                self.say('%s/%s: %s from %s (was %s)' % (slice_name, pin, ports[0], net, old))
        # the inverters that drive a slice pin run across the spine
        slice_nets = set(op[3] for op in self.ops
                         if op[0] == 'connect' and self.a.cells[op[1]][0] == 'msr_slice')
        for cell in self.new_cells:
            if cell[1].startswith('INV') and cell[2].get('Y') in slice_nets:
                cell[1] = LONG_NET_INVERTER
        added = len(self.new_cells) + len(self.flops)
        self.say('cells added %d (registers %d), removed %d, sum %d' % (
            added, len(self.flops), len(self.removed), added + len(self.removed)))
        self.write_tcl()
        if self.args.changes:
            self.write_changes()

    def cone(self, b_net):
        """Nets of the combinational cone of a b net, down to registers and block inputs"""
        seen = set()
        frontier = [b_net]
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.b.driver.get(net)
            if driver is None:
                continue
            master, pins = self.b.cells[driver[0]]
            if is_flop(master):
                continue
            frontier.extend(n for p, n in pins.items() if self.b.pin_direction(master, p) == 'input')
        return seen

    def cone_registers(self, b_net):
        found = []
        for net in sorted(self.cone(b_net)):
            driver = self.b.driver.get(net)
            if driver and is_flop(self.b.cells[driver[0]][0]) and self.a_register(driver[0]):
                found.append(driver[0])
        return found

    def cone_inputs(self, b_net):
        return set(net for net in self.cone(b_net) if net not in self.b.driver)

    def write_tcl(self):
        def pairs(pins):
            return ' '.join('%s {%s}' % item for item in sorted(pins.items()))
        with open(self.args.out, 'w') as out:
            out.write('# generated by flow/eco/eco_top_b.py\n')
            for op in self.ops:
                if op[0] == 'cell':
                    name, master, pins = op[1]
                    out.write('eco_cell {%s} %s {%s}\n' % (name, master, pairs(pins)))
                elif op[0] == 'flop':
                    out.write('eco_flop {%s} %s {%s}\n' % (op[1], op[2], pairs(op[3])))
                elif op[0] == 'connect':
                    out.write('eco_connect {%s} %s {%s}\n' % op[1:])
                elif op[0] == 'remove':
                    out.write('eco_remove {%s}\n' % op[1])

    def write_changes(self):
        """Start cells that the edits remove, and registers that join the clock tree"""
        with open(self.args.changes, 'w') as out:
            for name, _ in self.flops:
                out.write('added %s\n' % name.replace('/', '.', 1))
            for name in self.removed:
                out.write('removed %s\n' % name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help="the start database's netlist")
    parser.add_argument('--b', required=True, help='resynthesized b netlist (1_2_yosys.v)')
    parser.add_argument('--platform', required=True)
    parser.add_argument('--macros', nargs='*', help='Liberty files of the macros (pin directions)')
    parser.add_argument('--out', required=True, help='Tcl file of edits')
    parser.add_argument('--report', required=True)
    parser.add_argument('--changes', help='list of changed start cells, for the frozen check')
    args = parser.parse_args()
    Eco(args).run()


if __name__ == '__main__':
    main()

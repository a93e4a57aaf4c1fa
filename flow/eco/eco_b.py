#!/usr/bin/env python3
# Gate-level edits of revision b (saturation flag) on a routed slice's final netlist
#
# The slice's own logic and msr_pack of the resynthesized b netlist are simulated beside the start
# netlist. The new registers' inputs and every output that differs are built from the b netlist's
# cones down to nets whose values the start netlist already has. Random simulation only proposes
# the edits: sign-off's equivalence check proves them.
#
# Synthesis can encode a register differently once the RTL reads it in a new place: msr_pack's
# stage_select is three one-hot bits in revision a and two binary bits in b. Such registers are
# replaced by the b netlist's, and the start logic that read the old ones reads decoded values.

import argparse
import random
import re
import sys
import os

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TOP_MODULE = 'msr_slice'
UNIT = 'u_pack'
SCOPE = UNIT + '/'
NEW = 'eco_b_'
SCAN_FLOP = 'SDFHx1_ASAP7_75t_L'
PORT_BUFFER = 'BUFx2_ASAP7_75t_L'
HOLD_BUFFER = 'HB4xp67_ASAP7_75t_L'
SCAN_INVERTER = 'INVx2_ASAP7_75t_L'
DECODERS = ['NAND2x1_ASAP7_75t_L', 'NOR2x1_ASAP7_75t_L', 'AND2x2_ASAP7_75t_L', 'OR2x2_ASAP7_75t_L',
            'XOR2x1_ASAP7_75t_L', 'XNOR2x1_ASAP7_75t_L']
RARE = 128


def is_flop(master):
    return master.startswith(('SDFH', 'DFFH'))


def is_tie(master):
    return master.startswith(('TIELO', 'TIEHI'))


def is_repeater(master):
    return master.startswith(('BUF', 'HB', 'INV'))


def scope_of(name):
    return SCOPE if name.startswith(SCOPE) else ''


def field(name):
    """Register name without its bit index and type suffix"""
    return re.sub(r'(\[\d+\])?\$.*$', '', name)


def input_ports(path):
    """Input port bits of the top module of a flat netlist"""
    bits = set()
    for match in re.finditer(r'^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', open(path).read(), re.M):
        high, low, name = match.groups()
        name = netlist.plain(name)
        if high is None:
            bits.add(name)
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                bits.add('%s[%d]' % (name, index))
    return bits


def read_revision(path, liberty):
    """The slice's own cells and msr_pack's, flattened with the start netlist's names; the other
    units are left out, so that their outputs are inputs here"""
    cells = {}
    for name, (master, pins) in netlist.read_module(path, TOP_MODULE).items():
        if master in liberty:
            cells[name] = (master, pins)
    modules = re.findall(r'^\s*(\\\S+)\s+' + re.escape(UNIT) + r'\s*\(', open(path).read(), re.M)
    if len(modules) != 1:
        raise SystemExit('no single instance %s in %s' % (UNIT, path))
    ports = netlist.instance_ports(path, TOP_MODULE, UNIT)

    def outer(net):
        if net in ports:
            return ports[net]
        match = re.match(r'(.*)\[(\d+)\]$', net)
        if match and match.group(1) in ports:
            return '%s[%s]' % (ports[match.group(1)], match.group(2))
        if net.startswith(("1'", "2'")):
            return net
        return SCOPE + net

    for name, (master, pins) in netlist.read_module(path, modules[0]).items():
        cells[SCOPE + name] = (master, {pin: outer(net) for pin, net in pins.items()})
    return cells


def correlated_bits(rng, width, plan, chunk=256):
    """Random bits whose density follows one plan of chunks for every net of a simulation, so that
    many bits of a word are all ones or all zeros together (a saturated FP16 code, a sum above the
    largest finite one): with a density chosen for each net alone, as netlist.random_bits does,
    such words hardly occur, and a start net that differs from the new one only there was reused"""
    value = 0
    for index, start in enumerate(range(0, width, chunk)):
        kind = plan[index % len(plan)]
        word = rng.getrandbits(chunk)
        for _ in range({1: 1, 2: 2, 5: 3}.get(kind, 0)):
            word &= rng.getrandbits(chunk)
        for _ in range({3: 1, 4: 2, 6: 3}.get(kind, 0)):
            word |= rng.getrandbits(chunk)
        value |= word << start
    return value & ((1 << width) - 1)


class Eco:
    def __init__(self, args):
        self.args = args
        self.log = open(args.report, 'w')
        self.liberty = netlist.platform_liberty(args.platform)
        self.a = netlist.Design(netlist.read_module(args.start), self.liberty)
        self.b = netlist.Design(read_revision(args.revision, self.liberty), self.liberty)
        self.inputs = input_ports(args.start)
        self.outputs = netlist.output_ports(args.start)
        self.width = args.width
        self.plan = None
        self.mask = (1 << self.width) - 1
        self.map_registers()
        self.trace_chains()

    def say(self, text):
        print(text)
        self.log.write(text + '\n')

    def in_scope(self, name):
        return name.startswith(SCOPE) or '/' not in name

    def map_registers(self):
        """Registers of both netlists by their whole names"""
        self.kept = []
        self.new_registers = []
        for name, (master, _) in sorted(self.b.cells.items()):
            if is_flop(master):
                if name in self.a.cells and is_flop(self.a.cells[name][0]):
                    self.kept.append(name)
                else:
                    self.new_registers.append(name)
        self.removed_registers = sorted(name for name, (master, _) in self.a.cells.items()
                                        if is_flop(master) and self.in_scope(name) and name not in self.b.cells)
        self.say('registers: %d kept, new %s, removed %s' % (
            len(self.kept), self.new_registers, self.removed_registers))

    def trace_chains(self):
        """Scan chain of every start register, traced from scan_in through SI pins and repeaters"""
        self.chain = {}
        ports = sorted(p for p in self.inputs if p.startswith('scan_in'))
        for port in ports:
            net = port
            position = 0
            while True:
                register = self.next_scan_register(net)
                if register is None:
                    break
                self.chain[register] = (port, position)
                position += 1
                net = self.a.cells[register][1]['QN']
        self.say('scan chains: %s' % ', '.join('%s %d' % (p, sum(1 for c in self.chain.values() if c[0] == p))
                                                for p in ports))

    def next_scan_register(self, net):
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.a.loads.get(net, []):
                if pin == 'SI':
                    return instance
            for instance, pin in self.a.loads.get(net, []):
                master, pins = self.a.cells[instance]
                if is_repeater(master):
                    pending.append(pins['Y'])
        return None

    def scan_loads(self, net, cells, loads):
        """Loads of a register output that carry its chain on: SI pins, or repeaters that lead only
        to SI pins and scan outputs"""
        found = []
        for instance, pin in loads.get(net, []):
            master = cells[instance][0]
            if pin == 'SI':
                found.append((instance, pin))
            elif is_repeater(master) and self.only_scan(cells[instance][1]['Y'], cells, loads):
                found.append((instance, pin))
        return found

    def only_scan(self, net, cells, loads):
        if net.startswith('scan_out'):
            return True
        targets = loads.get(net, [])
        return bool(targets) and all(pin == 'SI' or (is_repeater(cells[i][0]) and self.only_scan(cells[i][1]['Y'], cells, loads))
                                     for i, pin in targets)

    def bits(self, rng):
        if self.plan is None:
            return netlist.random_bits(rng, self.width)
        return correlated_bits(rng, self.width, self.plan)

    def new_plan(self, rng):
        """A density plan for one simulation (see correlated_bits)"""
        return [rng.randrange(7) for _ in range(0, self.width, 256)]

    def random_state(self, design, rng):
        sources = {}
        for name, (master, pins) in design.cells.items():
            if is_flop(master) or master.startswith('fakeram'):
                for pin, net in pins.items():
                    if design.pin_direction(master, pin) == 'output':
                        sources[net] = self.bits(rng)
        for net in list(design.loads):
            if net not in design.driver and net not in sources:
                sources[net] = self.bits(rng)
        return sources

    def b_sources(self, cells, a_value, rng, states=None):
        """Registers of the new netlist from the start netlist's of the same name, or from states"""
        sources = {}
        for name, (master, pins) in self.b.cells.items():
            if is_flop(master):
                if states and name in states:
                    sources[pins['QN']] = states[name]
                elif name in cells:
                    sources[pins['QN']] = a_value[cells[name][1]['QN']]
                else:
                    sources[pins['QN']] = self.bits(rng)
        self.outside = []
        for net in self.b.loads:
            if net in self.b.driver or net in sources or net.startswith(("1'", "2'")):
                continue
            if net in a_value:
                sources[net] = a_value[net]
            else:
                sources[net] = self.bits(rng)
                self.outside.append(net)
        return sources

    def consistent_values(self, seed):
        """Values from states that one load of the stage registers can reach: removed and new
        registers hold what their inputs gave them one cycle before, from the same state"""
        rng = random.Random(seed)
        self.plan = self.new_plan(rng)
        sources = self.random_state(self.a, rng)
        a_value = self.a.simulate(sources, self.width, rng)
        b_value = self.b.simulate(self.b_sources(self.a.cells, a_value, rng), self.width, rng)
        for name in self.removed_registers:
            pins = self.a.cells[name][1]
            sources[pins['QN']] = a_value[pins['D']] ^ self.mask
        states = {name: b_value[self.b.cells[name][1]['D']] ^ self.mask for name in self.new_registers}
        a_value = self.a.simulate(sources, self.width, rng)
        b_value = self.b.simulate(self.b_sources(self.a.cells, a_value, rng, states), self.width, rng)
        self.states = states
        return a_value, b_value

    def compare_points(self):
        """(kind, new net, start pin or net) for every register input and the unit's outputs"""
        points = []
        for name in self.kept:
            points.append(('D', self.b.cells[name][1]['D'], (name, 'D')))
        for name in self.new_registers:
            points.append(('NEW', self.b.cells[name][1]['D'], name))
        for net, (name, pin) in sorted(self.b.driver.items()):
            if name.startswith(SCOPE) and not net.startswith(SCOPE):
                if net not in self.a.driver:
                    raise SystemExit('output %s of %s has no net in the start netlist' % (net, UNIT))
                points.append(('OUT', net, net))
        return points

    def value_at(self, value, cells, target):
        if isinstance(target, tuple):
            instance, pin = target
            return value[cells[instance][1][pin]]
        return value[target]

    def fanout(self, nets):
        """Nets after the given ones through combinational cells of the start netlist"""
        reached = set(nets)
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            for instance, pin in self.a.loads.get(net, []):
                master, pins = self.a.cells[instance]
                if master in self.a.functions:
                    for p, n in pins.items():
                        if self.a.pin_direction(master, p) == 'output' and n not in reached:
                            reached.add(n)
                            frontier.append(n)
        return reached

    def run(self):
        a_value, b_value = self.consistent_values(self.args.seed)
        if self.outside:
            self.say('inputs of the new netlist without a start net (random): %d' % len(self.outside))
        points = self.compare_points()
        failing = [p for p in points if p[0] == 'NEW' or self.value_at(a_value, self.a.cells, p[2]) != b_value[p[1]]]
        self.say('compare points: %d, to build: %d' % (len(points), len(failing)))
        for kind, _, target in failing:
            if kind == 'D':
                raise SystemExit('register %s changes its function: not an edit of revision b' % (target,))
            if kind == 'OUT' and target not in self.outputs:
                raise SystemExit('output %s of %s changes inside the slice' % (target, UNIT))
            self.say('  %s %s' % (kind, target))
        self.a_value, self.b_value = a_value, b_value
        self.tainted = self.fanout([self.a.cells[r][1]['QN'] for r in self.removed_registers])
        self.pair_registers()
        self.excluded = set()
        for attempt in range(4):
            self.build(failing)
            bad = self.verify(points)
            if not bad:
                break
            self.say('reused nets that differ under other patterns: %s' % sorted(bad))
            self.excluded |= bad
        else:
            raise SystemExit('the edits do not match the new netlist')
        self.write_tcl()
        self.write_changes()

    def pair_registers(self):
        """A new register of a removed register's field takes its site, clock leaf and chain
        position; removed registers left over leave their chains"""
        self.replaces = {}
        for name in self.new_registers:
            old = [r for r in self.removed_registers if field(r) == field(name) and r not in self.replaces.values()]
            if old:
                # the removed register whose output the new one resembles most
                value = self.b_value[self.b.cells[name][1]['QN']]

                def distance(r):
                    return bin(self.a_value[self.a.cells[r][1]['QN']] ^ value).count('1')
                self.replaces[name] = min(old, key=distance)
        self.leaving = [r for r in self.removed_registers if r not in self.replaces.values()]
        self.free_registers = [r for r in self.new_registers if r not in self.replaces]
        self.say('replaced: %d, leaving their chains: %d, new on clock leaves of their own: %s' % (
            len(self.replaces), len(self.leaving), self.free_registers))

    def new_q(self, name):
        return scope_of(name) + NEW + 'q_' + re.sub(r'\W', '_', name[len(scope_of(name)):].split('$')[0])

    def build(self, failing):
        index = {}
        for net, (name, pin) in self.a.driver.items():
            master = self.a.cells[name][0]
            if not self.in_scope(name) or net in self.excluded or net not in self.a_value:
                continue
            if master.startswith(('ICG', 'fakeram', 'HB')) or is_tie(master) or 'clknet' in net:
                continue
            if name in self.removed_registers:
                continue
            index.setdefault(self.a_value[net], []).append(net)

        def rank(net):
            name = self.a.driver[net][0]
            return (not name.startswith(SCOPE), self.a.cells[name][0].startswith('BUF'),
                    len(self.a.loads.get(net, [])), net)

        self.cells = []      # (instance, master, {pin: net})
        self.reused = {}     # new netlist net -> start net
        self.port_nets = {}
        memos = {False: {}, True: {}}
        count = [0]

        def new_name(scope, kind):
            count[0] += 1
            return '%s%s%s%d' % (scope, NEW, kind, count[0])

        def input_port(port):
            # as the flow's other inputs: a hold buffer, then the input buffer
            if port not in self.port_nets:
                hold = NEW + 'n_hold_' + port
                buffered = NEW + 'n_input_' + port
                self.cells.append((NEW + 'hold_' + port, HOLD_BUFFER, {'A': port, 'Y': hold}))
                self.cells.append((NEW + 'input_' + port, PORT_BUFFER, {'A': hold, 'Y': buffered}))
                self.port_nets[port] = buffered
            return self.port_nets[port]

        def resolve(b_net, early=False):
            # early: for the start logic that read a removed register, which may not read its own
            # outputs back
            memo = memos[early]
            if b_net in memo:
                return memo[b_net]
            driver = self.b.driver.get(b_net)
            if driver is None:
                if b_net in self.inputs:
                    result = input_port(b_net)
                elif b_net in self.a_value or b_net.startswith(("1'", "2'")):
                    result = b_net
                else:
                    raise SystemExit('net %s of the new netlist has no driver' % b_net)
                memo[b_net] = result
                return result
            name, pin = driver
            master, pins = self.b.cells[name]
            if is_flop(master):
                result = self.a.cells[name][1]['QN'] if name in self.kept else self.new_q(name)
                memo[b_net] = result
                return result
            # a value seen in few patterns may match by chance: such nets are copied
            value = self.b_value[b_net]
            ones = bin(value).count('1')
            candidates = [] if min(ones, self.width - ones) < RARE else \
                [n for n in index.get(value, []) if not (early and n in self.tainted)]
            if candidates:
                result = sorted(candidates, key=rank)[0]
                memo[b_net] = result
                self.reused[b_net] = result
                return result
            if master not in self.b.functions:
                raise SystemExit('cannot copy %s (%s)' % (name, master))
            scope = scope_of(name)
            result = new_name(scope, 'n')
            memo[b_net] = result
            connections = {}
            for p, n in pins.items():
                if self.b.pin_direction(master, p) == 'input':
                    connections[p] = resolve(n, early)
                elif n != b_net:
                    raise SystemExit('cell %s has a second output' % name)
                else:
                    connections[p] = result
            self.cells.append((new_name(scope, 'c'), master, connections))
            return result

        def one_gate(value, sources, scope):
            """One gate of the given value over two of the sources or their inverses, or None;
            sources are (key, start net maker, value)"""
            options = []
            for key, make, source_value in sources:
                options.append((key, make, False, source_value))
                options.append((key, make, True, source_value ^ self.mask))
            for master in DECODERS:
                function = [f for p, f in self.b.functions_of(master)][0]
                for first in options:
                    for second in options:
                        if first[0] >= second[0]:
                            continue
                        result = eval(function, {'v': {'A': first[3], 'B': second[3]}, 'mask': self.mask}) & self.mask
                        if result != value:
                            continue
                        inputs = {}
                        for pin, (key, make, inverted, _) in (('A', first), ('B', second)):
                            inputs[pin] = make()
                            if inverted:
                                net = new_name(scope, 'n')
                                self.cells.append((new_name(scope, 'c'), 'INVx1_ASAP7_75t_L', {'A': inputs[pin], 'Y': net}))
                                inputs[pin] = net
                        net = new_name(scope, 'n')
                        inputs['Y'] = net
                        self.cells.append((new_name(scope, 'c'), master, inputs))
                        return net
            return None

        def decoder(old):
            """A net of the removed register's value from the new registers of its field"""
            value = self.a_value[self.a.cells[old][1]['QN']]
            b_nets = sorted(n for n in self.b.driver if self.b_value.get(n) == value)
            if b_nets:
                return resolve(min(b_nets, key=lambda n: (not n.startswith(SCOPE), n)), True)
            sources = [(q, lambda q=q: resolve(q, True), self.b_value[q]) for q in
                       sorted(self.b.cells[r][1]['QN'] for r in self.new_registers if field(r) == field(old))]
            net = one_gate(value, sources, scope_of(old))
            if net is None:
                raise SystemExit('no decoder for %s' % old)
            return net

        def register_input(name):
            """A new register's input: a start net of its value, one gate over the inputs of the
            removed registers of its field, else the b netlist's cone"""
            b_net = self.b.cells[name][1]['D']
            if index.get(self.b_value[b_net]):
                return resolve(b_net)
            sources = [(d, lambda d=d: d, self.a_value[d]) for d in
                       sorted(self.a.cells[r][1]['D'] for r in self.removed_registers if field(r) == field(name))]
            direct = [d for key, make, d_value in sources for d in [key] if d_value == self.b_value[b_net]]
            if direct:
                return direct[0]
            if sources:
                net = one_gate(self.b_value[b_net], sources, scope_of(name))
                if net is not None:
                    return net
            return resolve(b_net)

        self.moves = []      # (start net, new net): loads of a removed register
        for old in self.removed_registers:
            before = len(self.cells)
            self.moves.append((self.a.cells[old][1]['QN'], decoder(old)))
            self.say('  decoded %s: %d cells' % (old, len(self.cells) - before))
        self.registers = []  # (name, D net, QN net, removed register or anchor)
        self.outputs_driven = []  # (port, net)
        for kind, b_net, target in failing:
            before = len(self.cells)
            net = register_input(target) if kind == 'NEW' else resolve(b_net)
            if kind == 'NEW':
                pins = self.b.cells[target][1]
                if target in self.replaces:
                    place = ('replace', self.replaces[target])
                elif self.b.driver.get(pins['D']) is None and pins['D'] in self.inputs:
                    # a port register joins the clock leaf nearest its pin
                    place = ('port', pins['D'])
                else:
                    # others the leaf nearest their unit's output registers
                    place = ('unit', scope_of(target) or '-')
                self.registers.append((target, net, self.new_q(target), place))
            else:
                self.outputs_driven.append((target, net))
            self.say('  cone %s %s: %d cells' % (kind, target, len(self.cells) - before))
        for b_net, net in sorted(self.reused.items()):
            self.say('  reused %s for %s' % (net, b_net))
        self.edit()

    def edit(self):
        """The edits applied to a copy of the start netlist's cells"""
        cells = {name: (master, dict(pins)) for name, (master, pins) in self.a.cells.items()}
        loads = self.a.loads
        self.ops = []
        removed = []
        connects = []
        for port, net in self.outputs_driven:
            driver = self.a.driver.get(port)
            if driver:
                if not is_tie(cells[driver[0]][0]):
                    raise SystemExit('output %s is driven by %s, not a tie cell' % (port, driver[0]))
                del cells[driver[0]]
                removed.append(driver[0])
        for instance, master, connections in self.cells:
            cells[instance] = (master, dict(connections))
            self.ops.append(('cell', instance, master, sorted(connections.items())))
        for port, net in self.outputs_driven:
            instance = NEW + 'output_' + port
            cells[instance] = (PORT_BUFFER, {'A': net, 'Y': port})
            self.ops.append(('cell', instance, PORT_BUFFER, [('A', net), ('Y', port)]))
        # loads of removed registers read the decoded values; their chains go on as below
        for old_net, net in self.moves:
            for instance, pin in loads.get(old_net, []):
                if (instance, pin) in self.scan_loads(old_net, self.a.cells, loads):
                    continue
                connects.append((instance, pin, net))
        # A register that leaves its chain flips the chain's polarity (SDFH has QN only): in a chain
        # that loses an odd count, one of them leaves an inverter in its place
        replacement = {old: name for name, old in self.replaces.items()}
        inverted = {}
        parity = {}
        for old in self.leaving:
            parity.setdefault(self.chain.get(old, ('none', 0))[0], []).append(old)
        for chain, olds in parity.items():
            if len(olds) % 2:
                inverted[olds[0]] = NEW + 'scan_inverter_' + re.sub(r'\W', '_', olds[0].split('/')[-1].split('$')[0])
        driven_by = {self.a.cells[r][1]['QN']: r for r in self.removed_registers}

        def chain_source(net):
            # the shifted bit that a removed register passed on
            register = driven_by.get(net)
            if register is None:
                return net
            if register in replacement:
                return self.new_q(replacement[register])
            if register in inverted:
                return inverted[register].replace('scan_inverter_', 'n_scan_')
            return chain_source(self.a.cells[register][1]['SI'])

        for old, inverter in sorted(inverted.items()):
            source = chain_source(self.a.cells[old][1]['SI'])
            output = inverter.replace('scan_inverter_', 'n_scan_')
            cells[inverter] = (SCAN_INVERTER, {'A': source, 'Y': output})
            self.ops.append(('cell', inverter, SCAN_INVERTER, [('A', source), ('Y', output)]))
        for old in self.removed_registers:
            for instance, pin in self.scan_loads(self.a.cells[old][1]['QN'], self.a.cells, loads):
                if instance not in self.removed_registers:
                    connects.append((instance, pin, chain_source(self.a.cells[old][1]['QN'])))
        for name, d_net, q_net, place in self.registers:
            pins = {'D': d_net, 'QN': q_net}
            if place[0] == 'replace':
                old_pins = self.a.cells[place[1]][1]
                pins.update({'CLK': old_pins['CLK'], 'SE': old_pins['SE'], 'SI': chain_source(old_pins['SI'])})
            cells[name] = (SCAN_FLOP, pins)
            self.ops.append(('register', name, SCAN_FLOP, sorted(pins.items()), place))
        for instance, pin, net in connects:
            cells[instance][1][pin] = net
            self.ops.append(('connect', instance, pin, net))
        for old in self.removed_registers:
            del cells[old]
            removed.append(old)
        # removed cells go last: a replacement takes its register's site
        for name in removed:
            self.ops.append(('remove', name))
        self.cells_after = cells
        added = len([op for op in self.ops if op[0] in ('cell', 'register')])
        self.say('cells added %d (registers %d), removed %d (registers %d), sum %d' % (
            added, len(self.registers), len(removed), len(self.removed_registers), added + len(removed)))
        design = netlist.Design(cells, self.liberty)
        unloaded = [name for name, (master, pins) in cells.items() if master in design.functions and
                    not is_tie(master) and all(not design.loads.get(n) and n not in self.outputs
                                               for p, n in pins.items() if design.pin_direction(master, p) == 'output')]
        new_unloaded = [name for name in unloaded if NEW in name]
        if new_unloaded:
            raise SystemExit('new cells without loads: %s' % new_unloaded)
        before = self.a
        unloaded_before = set(name for name, (master, pins) in before.cells.items() if master in before.functions and
                              all(not before.loads.get(n) and n not in self.outputs
                                  for p, n in pins.items() if before.pin_direction(master, p) == 'output'))
        self.say('start cells that the edits leave without loads (they stay in place): %d' %
                 len(set(unloaded) - unloaded_before))

    def verify(self, points):
        """The edited netlist against the new one at every compare point, from random states"""
        design = netlist.Design(self.cells_after, self.liberty)
        bad_points = set()
        bad_nets = set()
        for seed in (7, 8, 9, 10, 11, 12):
            rng = random.Random(self.args.seed + seed)
            self.plan = self.new_plan(rng) if seed >= 10 else None
            a_value = design.simulate(self.random_state(design, rng), self.width, rng)
            b_value = self.b.simulate(self.b_sources(design.cells, a_value, rng), self.width, rng)
            for kind, b_net, target in points:
                if kind == 'NEW':
                    target = (target, 'D')
                if self.value_at(a_value, self.cells_after, target) != b_value[b_net]:
                    bad_points.add(str(target))
            for b_net, a_net in self.reused.items():
                if a_value[a_net] != b_value[b_net]:
                    bad_nets.add(a_net)
        self.say('verification by simulation: %d points differ' % len(bad_points))
        if bad_points and not bad_nets:
            raise SystemExit('the edits do not match the new netlist at %s' % sorted(bad_points))
        return bad_nets if bad_points else set()

    def write_tcl(self):
        with open(self.args.out, 'w') as out:
            out.write('# generated by flow/eco/eco_b.py\n')
            for op in self.ops:
                if op[0] == 'remove':
                    out.write('eco_remove {%s}\n' % op[1])
                elif op[0] == 'cell':
                    out.write('eco_cell {%s} %s {%s}\n' % (op[1], op[2], ' '.join('%s {%s}' % pn for pn in op[3])))
                elif op[0] == 'register':
                    out.write('eco_register {%s} %s {%s} {%s}\n' % (
                        op[1], op[2], ' '.join('%s {%s}' % pn for pn in op[3]), ' '.join(op[4])))
                elif op[0] == 'connect':
                    out.write('eco_connect {%s} %s {%s}\n' % op[1:])

    def write_changes(self):
        """Start cells that the edits remove, and registers that join the clock tree, named as
        sign-off's frozen check prints them"""
        def printed(name):
            return name.replace('/', '.', 1)
        with open(self.args.changes, 'w') as out:
            for op in self.ops:
                if op[0] == 'remove':
                    out.write('removed %s\n' % printed(op[1]))
                elif op[0] == 'register':
                    out.write('added %s\n' % printed(op[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help="the start database's final netlist")
    parser.add_argument('--revision', required=True, help='resynthesized b netlist (1_2_yosys.v)')
    parser.add_argument('--platform', required=True)
    parser.add_argument('--out', required=True, help='Tcl file of edits')
    parser.add_argument('--report', required=True)
    parser.add_argument('--changes', required=True, help='list of changed start cells, for the frozen check')
    parser.add_argument('--width', type=int, default=16384)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    Eco(args).run()


if __name__ == '__main__':
    main()

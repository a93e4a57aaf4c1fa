#!/usr/bin/env python3
# Gate-level edits of revision b1 on revision a's final netlist
#
# The sequencer of the resynthesized b1 netlist (msr_seq) and revision a's final netlist are
# simulated side by side from the same register states and inputs. Every register input, clock
# gate enable and sequencer output whose value differs is rebuilt by copying the cone of the b1
# netlist that drives it, down to nets whose values revision a already has. The result is a Tcl
# file of netlist edits for eco_b1.tcl. Random simulation only proposes the edits: sign-off's
# equivalence check proves them.

import argparse
import random
import re
import sys
import os

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCOPE = 'u_seq/'
SEQ_MODULE = 'msr_seq$msr_slice.u_seq'
NEW_PREFIX = SCOPE + 'eco_b1_'
SCAN_FLOP = 'SDFHx1_ASAP7_75t_L'
TIE_LOW = 'TIELOx1_ASAP7_75t_L'
RARE = 128

# Registers that Yosys names after another wire of the same value in revision a
# (push = read_inflight and group_last = stage_last[0] there)
ALIASES = {
    'read_inflight': 'g_queue[0].push',
    'g_queue[0].head_entry[0]': 'group_last',
    'g_queue[0].position[0]': 'g_queue[2].position[0]',
}

# Rebuilt nets: a net of revision a whose loads keep their function in revision b1 is driven anew
# instead of rebuilding every load. The serve requests feed the eight banks' address and enable
# multiplexers, which do not change. Each entry names the signal, its value in revision a and in b1
# as expressions over register outputs (R) and sequencer inputs (P), and the b1 driver: a net of the
# b1 netlist of that value (None), or one gate whose inputs are given as ('b1', expression) for a
# b1 net of that value, or ('qn', register) for a register's inverted output in revision a.
SUBSTITUTIONS = [
    ('go',
     'R("issue_valid") & (~R("issue_last[0]") | R("started") | P("pack_empty"))',
     'R("issue_valid") & (~(R("issue_last[0]") | R("issue_last[1]") | R("issue_last[2]")) | P("pack_empty"))',
     None),
    # a step is done with its first serve
    ('step_done', 'GO_A & R("step_final")', 'GO_B', None),
    # the group register's load, which follows the end of a group; b1 has it only with the reset
    # (its clock gate's enable), and every register that it feeds is reset with priority
    ('group_fill', 'GROUP_FILL_A', 'GROUP_FILL_B',
     ('AND2x2_ASAP7_75t_L', 'NAND2x1_ASAP7_75t_L', {'A': ('b1', 'B("u_group_icg", "en")'), 'B': ('b1', '~P("rst")')})),
]
for _lane, _blocking in ((0, '0'), (1, 'R("unserved[0]") & R("issue_same[1]")'),
                         (2, '(R("unserved[0]") & R("issue_same[2]")) | (R("unserved[1]") & R("issue_same[5]"))')):
    # go & unserved as NOR2(~go, ~unserved); the inverse as OR2(~go, ~unserved)
    SUBSTITUTIONS.append(('served[%d]' % _lane,
                          'GO_A & R("unserved[%d]") & ~(%s)' % (_lane, _blocking),
                          'GO_B & R("unserved[%d]")' % _lane,
                          ('NOR2x1_ASAP7_75t_L', 'OR2x2_ASAP7_75t_L',
                           {'A': ('b1', '~GO_B'), 'B': ('qn', 'unserved[%d]' % _lane)})))


def base_name(instance):
    return instance.split('$')[0]


def is_flop(master):
    return master.startswith(('SDFH', 'DFFH'))


class Eco:
    def __init__(self, args):
        self.args = args
        self.log = open(args.report, 'w')
        liberty = netlist.platform_liberty(args.platform)
        self.a = netlist.Design(netlist.read_module(args.start), liberty)
        self.b = netlist.Design(netlist.read_module(args.b1, '\\' + SEQ_MODULE), liberty)
        self.ports = netlist.instance_ports(args.b1, 'msr_slice', 'u_seq')
        self.width = args.width
        self.mask = (1 << self.width) - 1
        self.map_registers()

    def say(self, text):
        print(text)
        self.log.write(text + '\n')

    def map_registers(self):
        """b1 register -> revision a register instance, by name"""
        a_flops = {}
        for name, (master, _) in self.a.cells.items():
            if name.startswith(SCOPE) and is_flop(master):
                a_flops[base_name(name[len(SCOPE):])] = name
        self.register = {}
        self.renamed = []
        self.new_registers = []
        for name, (master, _) in self.b.cells.items():
            if not is_flop(master):
                continue
            key = base_name(name)
            key = ALIASES.get(key, key) if key not in a_flops else key
            if key in a_flops:
                self.register[name] = a_flops.pop(key)
                # a kept register takes the b1 name with its type suffix: sign-off's equivalence
                # check pairs registers by their whole names
                if self.register[name] != SCOPE + name:
                    self.renamed.append((self.register[name], SCOPE + name))
            else:
                self.new_registers.append(name)
        self.removed_registers = sorted(a_flops.values())
        self.say('registers: %d kept, new %s, removed %s, renamed %s' % (
            len(self.register), self.new_registers, self.removed_registers, self.renamed))

    def sources(self, rng):
        """Random register states and inputs, shared by both designs"""
        a_sources = {}
        for name, (master, pins) in self.a.cells.items():
            if is_flop(master) or master.startswith('fakeram'):
                for pin, net in pins.items():
                    if self.a.pin_direction(master, pin) == 'output':
                        a_sources[net] = netlist.random_bits(rng, self.width)
        for net in list(self.a.loads):
            if net not in self.a.driver and net not in a_sources:
                a_sources[net] = netlist.random_bits(rng, self.width)
        return a_sources

    def b_sources(self, a_value, new_state, rng):
        b_sources = {}
        for name, (master, pins) in self.b.cells.items():
            if is_flop(master):
                if name in self.register:
                    b_sources[pins['QN']] = a_value[self.a.cells[self.register[name]][1]['QN']]
                else:
                    b_sources[pins['QN']] = new_state[name]
        for port, net in self.ports.items():
            if port in self.b.loads and port not in self.b.driver:
                if net not in a_value:
                    raise SystemExit('input %s: net %s not in revision a' % (port, net))
                b_sources[port] = a_value[net]
        return b_sources

    def evaluate(self, expression, a_value, extra):
        def R(register):
            instance = self.a_register_by_base[register]
            return a_value[self.a.cells[instance][1]['QN']] ^ self.mask
        def P(port):
            return a_value[self.ports[port]]

        def A(instance, pin):
            return a_value[self.a.cells[instance][1][pin]]

        def B(instance, pin):
            return self.b_value_now[self.b.cells[instance][1][pin]]
        scope = {'R': R, 'P': P, 'A': A, 'B': B}
        scope.update(extra)
        return eval(expression, scope) & self.mask

    def group_signals(self, a_value, b_value):
        """Load and group fill of revision a and b1 from register outputs (RTL of msr_seq)"""
        mask = self.mask

        def R(name):
            return a_value[self.a.cells[self.a_register_by_base[name]][1]['QN']] ^ mask

        def RB(name):
            flop = [n for n in self.b.cells if base_name(n) == name][0]
            return b_value[self.b.cells[flop][1]['QN']] ^ mask

        def N(name):
            return a_value[name]
        last = [R('group_last'), R('g_queue[1].head_entry[0]'), R('g_queue[2].head_entry[0]')]
        valid = [R('g_queue[%d].count[0]' % l) | R('g_queue[%d].count[1]' % l) for l in range(3)]
        steps = R('step_count[0]') | R('step_count[1]')
        first = R('g_queue[0].head_entry[1]')
        issue_valid, group_valid, next_valid, rows_ok = R('issue_valid'), R('group_valid'), R('next_valid'), R('group_rows_ok')
        pack_empty = a_value[self.ports['pack_empty']]
        go_a = issue_valid & (~R('issue_last[0]') | R('started') | pack_empty)
        load_a = (~issue_valid | (go_a & R('step_final'))) & valid[0] & valid[1] & valid[2] & steps & group_valid & \
            (~first | rows_ok)
        go_b = issue_valid & (~(R('issue_last[0]') | R('issue_last[1]') | R('issue_last[2]')) | pack_empty)
        pending = RB('pending[2]')
        behind = pending & last[2]
        ready = ~behind & mask
        lose = ((N(SCOPE + 'stage_same[2]') & ready) | (N(SCOPE + 'stage_same[5]') & ready)) & (pending | ready)
        catch_up = lose & pending
        take = ~(behind | catch_up) & mask
        take_lagging = pending | take
        group_end = behind | (~pending & last[0] & ~lose)
        load_b = (~issue_valid | go_b) & (valid[0] | ~take) & (valid[1] | ~take) & (valid[2] | ~take_lagging) & \
            steps & group_valid & (~(first & take) | rows_ok)
        scope_a = {'GROUP_FILL_A': next_valid & (~group_valid | (load_a & last[0])) & mask}
        scope_b = {'GROUP_FILL_B': next_valid & (~group_valid | (load_b & group_end)) & mask}
        return scope_a, scope_b

    def compare_points(self):
        """(kind, b1 net, revision a pin or net) for every register input, clock gate enable and output"""
        points = []
        for name, (master, pins) in self.b.cells.items():
            if is_flop(master) and name in self.register:
                points.append(('D', pins['D'], (self.register[name], 'D')))
            elif master.startswith('msr_icg'):
                points.append(('ENA', pins['en'], (SCOPE + name + '/u_icg', 'ENA')))
        for port, net in sorted(self.ports.items()):
            if port in self.b.driver:
                if net in self.a.driver:
                    points.append(('OUT', port, net))
                else:
                    self.say('note: output %s has no net %s in revision a' % (port, net))
        return points

    def a_value_of(self, a_value, target):
        if isinstance(target, tuple):
            instance, pin = target
            return a_value[self.a.cells[instance][1][pin]]
        return a_value[target]

    def run(self):
        self.a_register_by_base = {base_name(n[len(SCOPE):]): n for n, (m, _) in self.a.cells.items()
                                   if n.startswith(SCOPE) and is_flop(m)}
        rng = random.Random(self.args.seed)
        a_sources = self.sources(rng)
        new_state = {name: netlist.random_bits(rng, self.width) for name in self.new_registers}
        a_value = self.a.simulate(a_sources, self.width, rng)
        b_sources = self.b_sources(a_value, new_state, rng)
        b_value = self.b.simulate(b_sources, self.width, rng)
        self.b_value_now = b_value

        # Rebuilt nets: located in revision a and in b1 by their values
        forced = {}
        self.substitute = []
        scope_a, scope_b = self.group_signals(a_value, b_value)
        for signal, expression_a, expression_b, driver in SUBSTITUTIONS:
            value_a = self.evaluate(expression_a, a_value, scope_a)
            value_b = self.evaluate(expression_b, a_value, scope_b)
            if signal == 'go':
                scope_a['GO_A'], scope_b['GO_B'] = value_a, value_b
            for polarity in (0, 1):
                flip = self.mask if polarity else 0
                nets = [n for n in self.a.driver if n.startswith(SCOPE) and a_value.get(n) == value_a ^ flip]
                # a buffer of a rebuilt net follows it
                nets = [n for n in nets if not (self.a.cells[self.a.driver[n][0]][0].startswith(('BUF', 'HB'))
                                                and self.a.cells[self.a.driver[n][0]][1]['A'] in nets)]
                if not nets:
                    continue
                if driver is None:
                    b_nets = [n for n in self.b.driver if b_value.get(n) == value_b ^ flip]
                    if not b_nets:
                        raise SystemExit('%s: no b1 net of its value' % signal)
                    spec = ('b1', b_nets[0])
                else:
                    inputs = {}
                    for pin, (kind, text) in driver[2].items():
                        if kind == 'qn':
                            inputs[pin] = ('a', self.a.cells[self.a_register_by_base[text]][1]['QN'])
                        else:
                            value = self.evaluate(text, a_value, scope_b)
                            b_nets = [n for n in self.b.driver if b_value.get(n) == value]
                            if not b_nets:
                                raise SystemExit('%s: no b1 net for %s' % (signal, text))
                            inputs[pin] = ('b1', b_nets[0])
                    spec = ('gate', driver[polarity], tuple(sorted(inputs.items())))
                    # the gate's own value: it may differ from the expression where no register reads it
                    values = {pin: (b_value[net] if kind == 'b1' else a_value[net]) for pin, (kind, net) in inputs.items()}
                    function = [f for p, f in self.b.functions_of(driver[polarity])][0]
                    gate_value = eval(function, {'v': values, 'mask': self.mask}) & self.mask
                self.say('rebuilt %s%s: %s from %s' % ('~' if polarity else '', signal, nets, spec))
                for net in nets:
                    self.substitute.append((net, spec))
                    forced[net] = gate_value if driver else value_b ^ flip
        a_value = self.a.simulate(a_sources, self.width, random.Random(self.args.seed + 1), forced)

        points = self.compare_points()
        failing = [p for p in points if self.a_value_of(a_value, p[2]) != b_value[p[1]]]
        for name in self.new_registers:
            failing.append(('NEW', self.b.cells[name][1]['D'], name))
        self.say('compare points: %d, differing: %d' % (len(points), len(failing)))
        for kind, b_net, target in failing:
            self.say('  %s %s' % (kind, target))
        self.a_value, self.b_value = a_value, b_value
        # points that differ only under the verification's patterns join the rebuilt ones
        self.tainted = set()
        for attempt in range(6):
            self.build_patch(failing, forced)
            tainted = len(self.tainted)
            bad = self.verify()
            readers = self.reading_removed(points)
            if readers and self.repeat_outputs(points, forced):
                continue
            bad |= readers
            if not bad:
                break
            known = set(str(p[2]) for p in failing)
            extra = [p for p in points if str(p[2]) in bad and str(p[2]) not in known]
            # a rebuilt cone that reused a net reading a removed register is built again without it
            if not extra and len(self.tainted) > tainted:
                continue
            if not extra:
                raise SystemExit('the edits do not match b1 at %s' % sorted(bad))
            self.say('rebuilt as well: %s' % [p[2] for p in extra])
            failing = failing + extra
        else:
            raise SystemExit('the edits do not match b1')
        self.write_tcl()
        if self.args.changes:
            self.write_changes()

    def reading_removed(self, points):
        """Compare points whose logic still reads a removed register after the edits

        Random patterns can miss the one state where such a register's value shows; its readers
        are rebuilt from b1 and none of them may stand for a b1 net.
        """
        design = self.after
        frontier = [self.a.cells[r][1]['QN'] for r in self.removed_registers]
        reached = set(frontier)
        while frontier:
            net = frontier.pop()
            for instance, pin in design.loads.get(net, []):
                master, pins = design.cells[instance]
                if master not in design.functions:
                    continue
                for p, n in pins.items():
                    if design.pin_direction(master, p) == 'output' and n not in reached:
                        reached.add(n)
                        frontier.append(n)
        self.tainted |= reached
        bad = set()
        for kind, b_net, target in points:
            if isinstance(target, tuple):
                net = self.cells_after[target[0]][1][target[1]]
            else:
                net = target
            if net in reached:
                bad.add(str(target))
        if bad:
            self.say('reading a removed register: %s' % sorted(bad))
        return bad

    def repeat_outputs(self, points, forced):
        """A net that reads a removed register and repeats a rebuilt output (or its inverse) in
        revision a is driven from b1's output instead; the cone around it stays"""
        design = self.after
        outputs = [(target, b_net) for kind, b_net, target in points if kind == 'OUT']
        found = False
        for register in self.removed_registers:
            for instance, _ in design.loads.get(self.a.cells[register][1]['QN'], []):
                master, pins = design.cells[instance]
                if master not in design.functions:
                    continue
                for pin, net in pins.items():
                    if design.pin_direction(master, pin) != 'output' or net in forced:
                        continue
                    for target, b_net in outputs:
                        flip = [f for f in (0, self.mask) if self.a_value[net] == self.a_value[target] ^ f]
                        if not flip:
                            continue
                        value = self.b_value[b_net] ^ flip[0]
                        b_nets = [n for n in self.b.driver if self.b_value.get(n) == value]
                        spec = ('b1', b_nets[0]) if b_nets else ('gate', 'INVx1_ASAP7_75t_L', (('A', ('b1', b_net)),))
                        self.say('rebuilt %s%s: %s from %s' % ('~' if flip[0] else '', target, net, spec))
                        self.substitute.append((net, spec))
                        forced[net] = value
                        found = True
                        break
        return found

    def build_patch(self, failing, forced):
        # revision a nets by value; removed registers' cones and rebuilt nets' old values are left out
        removed_q = set(self.a.cells[r][1]['QN'] for r in self.removed_registers)
        index = {}
        for net in self.a.driver:
            if net in forced or net not in self.a_value:
                continue
            driver = self.a.driver[net][0]
            master = self.a.cells[driver][0]
            if net in removed_q or net in self.tainted or master.startswith(('ICG', 'fakeram')) or 'clknet' in net:
                continue
            index.setdefault(self.a_value[net], []).append(net)
        # nets after a rebuilt net may not feed the rebuilt nets' drivers (a loop)
        after = set()
        frontier = list(forced)
        while frontier:
            net = frontier.pop()
            for instance, pin in self.a.loads.get(net, []):
                master, pins = self.a.cells[instance]
                if master in self.a.functions:
                    for p, n in pins.items():
                        if self.a.pin_direction(master, p) == 'output' and n not in after:
                            after.add(n)
                            frontier.append(n)
        self.new_cells = []
        self.new_nets = set()
        self.copied = {}
        self.copied_early = {}

        def rank(net):
            master = self.a.cells[self.a.driver[net][0]][0]
            return (not net.startswith(SCOPE), master.startswith(('HB', 'BUF')), len(self.a.loads.get(net, [])))

        def resolve(b_net, early=False):
            memo = self.copied_early if early else self.copied
            if b_net in self.copied_early:
                return self.copied_early[b_net]
            if b_net in memo:
                return memo[b_net]
            driver = self.b.driver.get(b_net)
            if driver is None:
                if b_net in self.ports:
                    result = self.ports[b_net]
                    memo[b_net] = result
                    return result
                raise SystemExit('b1 net %s has no driver' % b_net)
            name, pin = driver
            master, pins = self.b.cells[name]
            if is_flop(master):
                if name in self.register:
                    result = self.a.cells[self.register[name]][1]['QN']
                else:
                    result = NEW_PREFIX + 'q_' + re.sub(r'\W', '_', base_name(name))
                memo[b_net] = result
                return result
            # a value seen in few patterns may match by chance: such nets are copied
            ones = bin(self.b_value[b_net]).count('1')
            rare = min(ones, self.width - ones) < RARE
            candidates = [] if rare else [n for n in index.get(self.b_value[b_net], []) if not (early and n in after)]
            if candidates:
                result = sorted(candidates, key=rank)[0]
                memo[b_net] = result
                return result
            if master not in self.b.functions:
                raise SystemExit('cannot copy %s (%s)' % (name, master))
            result = NEW_PREFIX + 'n%d' % len(self.new_nets)
            self.new_nets.add(result)
            memo[b_net] = result
            connections = {}
            for p, n in pins.items():
                if self.b.pin_direction(master, p) == 'input':
                    connections[p] = resolve(n, early)
                else:
                    if n != b_net:
                        raise SystemExit('cell %s has a second output' % name)
                    connections[p] = result
            instance = NEW_PREFIX + 'c%d' % len(self.new_cells)
            self.new_cells.append((instance, master, connections))
            return result

        self.new_flops = []   # (b1 register, D net)
        self.reconnect = []   # (instance, pin, net)
        self.move_loads = []  # (old net, new net)
        gates = {}

        def build(spec):
            if spec[0] == 'b1':
                return resolve(spec[1], True)
            if spec not in gates:
                _, master, inputs = spec
                net = NEW_PREFIX + 'n%d' % len(self.new_nets)
                self.new_nets.add(net)
                connections = {pin: (resolve(source, True) if kind == 'b1' else source) for pin, (kind, source) in inputs}
                connections['Y'] = net
                self.new_cells.append((NEW_PREFIX + 'c%d' % len(self.new_cells), master, connections))
                gates[spec] = net
            return gates[spec]

        for old, spec in self.substitute:
            self.move_loads.append((old, build(spec)))
        for kind, b_net, target in failing:
            before = len(self.new_cells)
            net = resolve(b_net)
            self.say('  cone %s %s: %d cells' % (kind, target, len(self.new_cells) - before))
            if kind == 'OUT':
                self.move_loads.append((target, net))
            elif kind == 'NEW':
                self.new_flops.append((target, net))
            else:
                self.reconnect.append((target[0], target[1], net))
        self.say('new cells: %d' % len(self.new_cells))
        self.edit()


    def edit(self):
        """The edits applied to a copy of revision a's cells; dead logic found by sweeping"""
        cells = {name: (master, dict(pins)) for name, (master, pins) in self.a.cells.items()}
        self.ops = []
        for instance, master, connections in self.new_cells:
            cells[instance] = (master, dict(connections))
            self.ops.append(('cell', instance, master, sorted(connections.items())))
        loads = self.a.loads

        def scan_loads(net):
            # scan inputs fed by a net, directly or through buffers
            found = []
            for instance, pin in loads.get(net, []):
                master = cells[instance][0]
                if pin == 'SI':
                    found.append((instance, pin))
                elif master.startswith(('HB', 'BUF')) and all(p == 'SI' for _, p in loads.get(cells[instance][1]['Y'], [])):
                    found.append((instance, pin))
            return found

        # new registers take the scan position of a removed register on the same clock gate
        replaced = {}
        for b_name, d_net in self.new_flops:
            b_clock = self.b.cells[b_name][1]['CLK']
            old = [r for r in self.removed_registers if r not in replaced.values()
                   and b_clock in self.a.cells[r][1]['CLK']]
            if not old:
                raise SystemExit('no removed register on the clock of %s' % b_name)
            old = old[0]
            name = SCOPE + b_name
            old_pins = self.a.cells[old][1]
            q_net = self.copied.get(self.b.cells[b_name][1]['QN'], NEW_PREFIX + 'q_' + re.sub(r'\W', '_', base_name(b_name)))
            pins = {'CLK': old_pins['CLK'], 'D': d_net, 'SE': old_pins['SE'], 'SI': old_pins['SI'], 'QN': q_net}
            cells[name] = (SCAN_FLOP, pins)
            self.ops.append(('flop', name, SCAN_FLOP, sorted(pins.items()), old))
            for instance, pin in scan_loads(old_pins['QN']):
                cells[instance][1][pin] = q_net
                self.ops.append(('connect', instance, pin, q_net))
            replaced[name] = old
        # Registers that b1 no longer reads, and no new register replaces, stay in place with their
        # chain positions: taking them out would flip the polarity of their chains and count against
        # the 1% bound. They are listed as unread in the report.
        self.unread_registers = [r for r in self.removed_registers if r not in replaced.values()]
        for instance, pin, net in self.reconnect:
            cells[instance][1][pin] = net
            self.ops.append(('connect', instance, pin, net))
        for old, net in self.move_loads:
            for instance, pin in loads.get(old, []):
                if pin == 'SI' or cells[instance][1].get(pin) != old:
                    continue
                cells[instance][1][pin] = net
                self.ops.append(('connect', instance, pin, net))
        for register in replaced.values():
            del cells[register]
        removed = list(replaced.values())
        # Copied cells that nothing reads are dropped. Cells of revision a that the edits leave
        # without loads stay where they are: removing them would count against the 1% bound and
        # free no site that the new cells need.
        design = netlist.Design(cells, self.a.liberty)
        outputs_top = netlist.output_ports(self.args.start)
        frontier = [self.a.cells[instance][1][pin] for op in self.ops if op[0] == 'connect'
                    for instance, pin in [(op[1], op[2])] if instance in self.a.cells]
        frontier.extend(pins[pin] for instance, master, connections in self.new_cells
                        for pins in [dict(connections)] for pin in pins)
        for register in replaced.values():
            frontier.extend(self.a.cells[register][1].values())
        self.unloaded = set()
        dropped = set()
        while frontier:
            net = frontier.pop()
            source = design.driver.get(net)
            if source is None or design.loads.get(net) or net in outputs_top:
                continue
            name = source[0]
            if name not in cells or cells[name][0] not in design.functions:
                continue
            if not name.startswith(NEW_PREFIX):
                self.unloaded.add(name)
                continue
            master, pins = cells.pop(name)
            if any(design.loads.get(n) or n in outputs_top for p, n in pins.items()
                   if design.pin_direction(master, p) == 'output'):
                cells[name] = (master, pins)
                continue
            if name.startswith(NEW_PREFIX):
                dropped.add(name)
            else:
                removed.append(name)
            for p, n in pins.items():
                if design.pin_direction(master, p) == 'input':
                    design.loads[n] = [(c, q) for c, q in design.loads.get(n, []) if c != name]
                    frontier.append(n)
        # Unloaded cells that read a replaced register would be left without a driver: they go,
        # with the unloaded cells after them
        dead = self.dead_cells(design, cells, outputs_top)
        orphans = set()
        frontier = [self.a.cells[r][1]['QN'] for r in replaced.values()]
        while frontier:
            net = frontier.pop()
            for instance, pin in design.loads.get(net, []):
                if instance in orphans or instance not in cells:
                    continue
                # live readers are rebuilt by the next attempt (reading_removed)
                if instance.startswith(NEW_PREFIX) or instance not in dead:
                    continue
                orphans.add(instance)
                master, pins = cells[instance]
                frontier.extend(n for p, n in pins.items() if design.pin_direction(master, p) == 'output')
        for instance in sorted(orphans):
            del cells[instance]
            removed.append(instance)
        # Inputs that still read a replaced register belong to logic that only unread registers
        # take in; they are tied low, since that value is never used and no input may float
        design = netlist.Design(cells, self.a.liberty)
        floating = []
        for register in replaced.values():
            net = self.a.cells[register][1]['QN']
            if net not in design.driver:
                floating.extend(design.loads.get(net, []))
        if floating:
            tie, tie_net = NEW_PREFIX + 'tie', NEW_PREFIX + 'tie_low'
            cells[tie] = (TIE_LOW, {'L': tie_net})
            self.new_cells.append((tie, TIE_LOW, {'L': tie_net}))
            self.ops.append(('cell', tie, TIE_LOW, [('L', tie_net)]))
            for instance, pin in floating:
                cells[instance][1][pin] = tie_net
                self.ops.append(('connect', instance, pin, tie_net))
            self.say('tied low: %s' % sorted('%s/%s' % load for load in floating))
        self.ops = [op for op in self.ops if not (op[0] == 'cell' and op[1] in dropped)]
        self.new_cells = [c for c in self.new_cells if c[0] not in dropped]
        for name in removed:
            self.ops.append(('remove', name))
        for instance, name in self.renamed:
            self.ops.append(('rename', instance, name))
        self.cells_after = cells
        added = len(self.new_cells) + len(self.new_flops)
        self.say('cells added %d, removed %d (registers %d), sum %d' % (
            added, len(removed), len(replaced), added + len(removed)))
        self.say('left in place without loads: %d cells; registers no longer read: %s' % (
            len(self.unloaded), self.unread_registers))

    @staticmethod
    def dead_cells(design, cells, outputs_top):
        """Logic cells from which no register, clock gate, macro or output is reached"""
        live = set()
        frontier = list(outputs_top)
        for name, (master, pins) in cells.items():
            if master not in design.functions:
                frontier.extend(n for p, n in pins.items() if design.pin_direction(master, p) == 'input')
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            source = design.driver.get(net)
            if source is None or source[0] in live:
                continue
            name = source[0]
            master, pins = cells[name]
            if master not in design.functions:
                continue
            live.add(name)
            frontier.extend(n for p, n in pins.items() if design.pin_direction(master, p) == 'input')
        return set(name for name, (master, _) in cells.items() if master in design.functions and name not in live)

    def verify(self):
        """The edited netlist against b1 at every compare point, from new random states"""
        self.after = netlist.Design(self.cells_after, self.a.liberty)
        bad = set()
        for seed in (7, 8, 9):
            bad |= self.verify_once(seed)
        self.say('verification by simulation: %d points differ' % len(bad))
        return bad

    def verify_once(self, seed):
        rng = random.Random(self.args.seed + seed)
        design = self.after
        saved = self.a
        self.a = design
        a_sources = self.sources(rng)
        new_state = {}
        for name in self.new_registers:
            q = self.cells_after[SCOPE + name][1]['QN']
            new_state[name] = a_sources[q]
        a_value = design.simulate(a_sources, self.width, rng)
        b_value = self.b.simulate(self.b_sources(a_value, new_state, rng), self.width, rng)
        self.a = saved
        bad = set()
        for b_net, a_net in list(self.copied.items()) + list(self.copied_early.items()):
            if b_net in b_value and a_net in a_value and b_value[b_net] != a_value[a_net]:
                self.say('  differs: b1 %s -> %s (%s)' % (b_net, a_net, self.a.cells[self.a.driver[a_net][0]][0] if a_net in self.a.driver else 'new'))
        for name, (master, pins) in self.b.cells.items():
            if is_flop(master):
                target = self.register.get(name, SCOPE + name)
                if a_value[self.cells_after[target][1]['D']] != b_value[pins['D']]:
                    bad.add(str((target, 'D')))
            elif master.startswith('msr_icg'):
                target = (SCOPE + name + '/u_icg', 'ENA')
                if a_value[self.cells_after[target[0]][1]['ENA']] != b_value[pins['en']]:
                    bad.add(str(target))
        # a rebuilt output is compared on the net that its loads moved to
        moved = dict(self.move_loads)
        for port, net in self.ports.items():
            if port not in self.b.driver:
                continue
            if net in moved:
                net = moved[net]
                if net not in a_value:
                    raise SystemExit('rebuilt output %s has no value after the edits' % port)
            if net in a_value and a_value[net] != b_value[port]:
                bad.add(str(net))
        return bad

    def write_changes(self):
        """Start cells that the edits remove or rename, and registers that join the clock tree,
        named as sign-off's frozen check prints them"""
        def printed(name):
            return name.replace('/', '.', 1)
        with open(self.args.changes, 'w') as out:
            for op in self.ops:
                if op[0] == 'remove':
                    out.write('removed %s\n' % printed(op[1]))
                elif op[0] == 'rename':
                    out.write('renamed %s %s\n' % (printed(op[1]), printed(op[2])))
                elif op[0] == 'flop':
                    out.write('added %s\n' % printed(op[1]))

    def write_tcl(self):
        with open(self.args.out, 'w') as out:
            out.write('# generated by flow/eco/eco_b1.py\n')
            for op in self.ops:
                if op[0] == 'cell':
                    out.write('eco_cell {%s} %s {%s}\n' % (op[1], op[2], ' '.join('%s {%s}' % pn for pn in op[3])))
                elif op[0] == 'flop':
                    out.write('eco_flop {%s} %s {%s} {%s}\n' % (op[1], op[2], ' '.join('%s {%s}' % pn for pn in op[3]), op[4]))
                elif op[0] == 'connect':
                    out.write('eco_connect {%s} %s {%s}\n' % op[1:])
                elif op[0] == 'remove':
                    out.write('eco_remove {%s}\n' % op[1])
                elif op[0] == 'rename':
                    out.write('eco_rename {%s} {%s}\n' % op[1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help="revision a's final netlist")
    parser.add_argument('--b1', required=True, help='resynthesized b1 netlist (1_2_yosys.v)')
    parser.add_argument('--platform', required=True)
    parser.add_argument('--out', required=True, help='Tcl file of edits')
    parser.add_argument('--report', required=True)
    parser.add_argument('--changes', help='list of changed start cells, for the frozen check')
    parser.add_argument('--width', type=int, default=16384)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    Eco(args).run()


if __name__ == '__main__':
    main()

# Gate-level netlists, cell functions from Liberty, and random parallel simulation

import glob
import gzip
import os
import random
import re

INSTANCE = re.compile(r'^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)')
KEYWORDS = ('module', 'input', 'output', 'wire', 'assign', 'inout', 'endmodule')


def plain(name):
    return name.strip().lstrip('\\')


def read_module(path, module=None):
    """Cells of one module of a structural Verilog file: {instance: (master, {pin: net})}"""
    text = open(path).read()
    if module:
        match = re.search(r'^module\s+' + re.escape(module) + r'\s*\(.*?^endmodule', text, re.S | re.M)
        if not match:
            raise SystemExit('module %s not found in %s' % (module, path))
        text = match.group(0)
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {}
        for pin in PIN.finditer(body):
            if pin.group(2) is not None:
                pins[pin.group(1)] = plain(pin.group(2))
        cells[plain(name)] = (plain(master), pins)
    if re.search(r'^\s*assign\s', text, re.M) and module:
        raise SystemExit('assign statements in %s are not handled' % module)
    return cells


def instance_ports(path, module, instance):
    """Port bit -> net of one instance in a module (bus ports as concatenations, MSB first)"""
    text = open(path).read()
    match = re.search(r'^module\s+' + re.escape(module) + r'\s*\(.*?^endmodule', text, re.S | re.M)
    body = re.search(r'\s' + re.escape(instance) + r'\s*\((.*?)\);', match.group(0), re.S).group(1)
    ports = {}
    for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)', body, re.S):
        name, value = pin.groups()
        if value.startswith('{'):
            bits = [plain(bit) for bit in value.strip('{} \n').split(',')]
            for index, bit in enumerate(reversed(bits)):
                ports['%s[%d]' % (name, index)] = bit
        else:
            ports[name] = plain(value)
    return ports


def read_liberty(paths):
    """Cell -> {pin: [direction, function]}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
                if match:
                    cell, pin = match.group(1), None
                    cells.setdefault(cell, {})
                    continue
                match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
                if match and cell:
                    pin = match.group(1)
                    cells[cell].setdefault(pin, ['', None])
                    continue
                if cell and pin:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        cells[cell][pin][0] = match.group(1)
                    match = re.match(r'function\s*:\s*"(.*)"', text)
                    if match:
                        cells[cell][pin][1] = match.group(1)
    return cells


def platform_liberty(platform_dir):
    # one corner of each Vt: the functions are the same at every corner
    paths = [path for path in sorted(glob.glob(os.path.join(platform_dir, 'lib', 'NLDM', '*_TT_*')))
             if 'SRAM' not in path and ('_LVT_' in path or '_SLVT_' in path)]
    return read_liberty(paths)


def compile_function(text):
    text = text.strip()
    if text in ('0', '1'):
        return compile('mask' if text == '1' else '0', text, 'eval')
    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\b([A-Za-z]\w*)\b', r'v["\1"]', text)
    return compile(text, text, 'eval')


def random_bits(rng, width, chunk=256):
    """Random bits whose density changes from chunk to chunk, so that rare conjunctions occur"""
    value = 0
    for start in range(0, width, chunk):
        kind = rng.randrange(7)
        word = rng.getrandbits(chunk)
        if kind in (1, 2):
            word &= rng.getrandbits(chunk)
            if kind == 2:
                word &= rng.getrandbits(chunk)
        elif kind in (3, 4):
            word |= rng.getrandbits(chunk)
            if kind == 4:
                word |= rng.getrandbits(chunk)
        value |= word << start
    return value & ((1 << width) - 1)


class Design:
    """Connectivity and combinational functions of a netlist; flops, clock gates, macros and ports are sources"""

    def __init__(self, cells, liberty):
        self.cells = cells
        self.liberty = liberty
        self.functions = {}
        self.rebuild()

    def pin_direction(self, master, pin):
        pins = self.liberty.get(master)
        if pins and pin in pins:
            return pins[pin][0]
        if master.startswith('msr_icg'):
            return 'output' if pin == 'gclk' else 'input'
        if master.startswith('fakeram'):
            return 'output' if pin.startswith('rd_out') else 'input'
        raise SystemExit('no direction for %s/%s' % (master, pin))

    def combinational(self, master):
        pins = self.liberty.get(master)
        if not pins or master.startswith(('SDF', 'DFF', 'ICG', 'TAP', 'FILL', 'DECAP')):
            return False
        return any(direction == 'output' and function for direction, function in pins.values())

    def functions_of(self, master):
        return [(pin, compile_function(function)) for pin, (direction, function) in self.liberty[master].items()
                if direction == 'output' and function]

    def rebuild(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.pin_direction(master, pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for master in set(master for master, _ in self.cells.values()):
            if self.combinational(master) and master not in self.functions:
                self.functions[master] = [(pin, compile_function(function))
                                          for pin, (direction, function) in self.liberty[master].items()
                                          if direction == 'output' and function]
        self.order = self.sort()

    def sort(self):
        order = []
        state = {}
        for start in self.cells:
            if state.get(start) or self.cells[start][0] not in self.functions:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    raise SystemExit('combinational loop at %s' % name)
                state[name] = 1
                stack.append((name, True))
                master, pins = self.cells[name]
                for pin, net in pins.items():
                    if self.pin_direction(master, pin) != 'input':
                        continue
                    source = self.driver.get(net)
                    if source and self.cells[source[0]][0] in self.functions and state.get(source[0]) != 2:
                        if state.get(source[0]) == 1:
                            raise SystemExit('combinational loop at %s' % source[0])
                        stack.append((source[0], False))
        return order

    def simulate(self, sources, width, rng, forced=None):
        """Values of every net; nets without a combinational driver take sources[net] or random bits"""
        mask = (1 << width) - 1
        value = dict(sources)
        forced = forced or {}
        value.update(forced)
        for name in self.order:
            master, pins = self.cells[name]
            v = {}
            for pin, net in pins.items():
                if net not in value:
                    if net in ("1'b0", "1'h0"):
                        value[net] = 0
                    elif net in ("1'b1", "1'h1"):
                        value[net] = mask
                    else:
                        value[net] = random_bits(rng, width)
                v[pin] = value[net]
            for pin, function in self.functions[master]:
                if pin in pins and pins[pin] not in forced:
                    value[pins[pin]] = eval(function) & mask
        return value


def output_ports(path):
    """Output port bits of the top module of a flat netlist"""
    bits = set()
    for match in re.finditer(r'^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', open(path).read(), re.M):
        high, low, name = match.groups()
        name = plain(name)
        if high is None:
            bits.add(name)
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                bits.add('%s[%d]' % (name, index))
    return bits

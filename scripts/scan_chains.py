#!/usr/bin/env python3
import argparse
import functools
import re
import sys

CHAINS = 16
CLOCK_PORTS = ('core_clk', 'mgmt_clk')

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
PLAIN_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*$')
KIT_CELL = re.compile(r'(\w+?)_ASAP7_75t_(L|SL|R)$')

# CELL KINDS
# Pins that drive a net; every other pin of a cell is a load.
OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN', 'H', 'L', 'rd_out'}


@functools.lru_cache(maxsize=None)
def cell_kind(master):
    match = KIT_CELL.match(master)
    if not match:
        if master == 'fakeram_256x64':
            return 'macro'
        return None
    base = match.group(1)
    if re.match(r'SDFHx\d', base):
        return 'scan'
    if re.match(r'DLLx\d', base):
        return 'latch'
    if re.match(r'ICGx', base):
        return 'gate'
    if re.match(r'(DFF|SDF|DHL|DLL)', base):
        return 'flop'
    if re.match(r'(BUFx|HB\d)', base):
        return 'buffer'
    if re.match(r'(INVx|CKINVDCx)', base):
        return 'inverter'
    if re.match(r'TIE(HI|LO)', base):
        return 'tie'
    if re.match(r'(TAPCELL|FILLER|DECAP)', base):
        return 'physical'
    return 'logic'


class Netlist:
    def __init__(self, path):
        self.names = []
        self.masters = []
        self.pins = []
        self.inputs = set()
        self.outputs = set()
        self.vectors = {}
        self.loads = {}
        self.drivers = {}
        self.problems = []
        with open(path) as handle:
            self.tokens = [token for token in TOKEN.findall(handle.read()) if token[:2] not in ('//', '/*')]
        self.position = 0
        self.parse()
        del self.tokens

    # TOKENS
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ''

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise SyntaxError('expected %r, found %r near token %d' % (expected, token, self.position))
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ';':
            pass

    @staticmethod
    def identifier(token):
        if token.startswith('\\'):
            name = token[1:]
            return name if PLAIN_NAME.match(name) else token
        return token

    def range(self):
        self.take('[')
        high = int(self.take())
        self.take(':')
        low = int(self.take())
        self.take(']')
        return high, low

    @staticmethod
    def bits(name, high, low):
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]

    # EXPRESSIONS
    # A connection as a list of bit names, most significant first
    def expression(self):
        token = self.take()
        if token == '{':
            bits = self.expression()
            while self.peek() == ',':
                self.take()
                bits += self.expression()
            self.take('}')
            return bits
        if token[0].isdigit() or token[0] == "'":
            return ['const:' + token]
        name = self.identifier(token)
        if self.peek() == '[':
            self.take('[')
            high = int(self.take())
            if self.peek() == ':':
                self.take()
                low = int(self.take())
                self.take(']')
                return self.bits(name, high, low)
            self.take(']')
            return ['%s[%d]' % (name, high)]
        if name in self.vectors:
            return self.bits(name, *self.vectors[name])
        return [name]

    # STATEMENTS
    def parse(self):
        self.take('module')
        self.take()
        self.skip_statement()
        while True:
            token = self.take()
            if token == 'endmodule':
                break
            if token == '':
                raise SyntaxError('no endmodule')
            if token in ('input', 'output', 'wire', 'inout'):
                self.declaration(token)
            elif token == 'assign':
                left = self.expression()
                self.take('=')
                right = self.expression()
                self.take(';')
                if len(left) != len(right):
                    raise SyntaxError('assign of unequal widths near token %d' % self.position)
                for target, source in zip(left, right):
                    self.add_instance('assign', 'assign:' + target, {'A': [source], 'Y': [target]})
            else:
                self.instance(token)

    def declaration(self, kind):
        span = self.range() if self.peek() == '[' else None
        names = [self.identifier(self.take())]
        while self.peek() == ',':
            self.take()
            names.append(self.identifier(self.take()))
        self.take(';')
        for name in names:
            bits = [name]
            if span:
                self.vectors[name] = span
                bits = self.bits(name, *span)
            if kind == 'input':
                self.inputs.update(bits)
            elif kind == 'output':
                self.outputs.update(bits)
            elif kind == 'inout':
                self.problems.append('inout port %s' % name)

    def instance(self, master):
        if self.peek() == '#':
            self.take()
            self.take('(')
            depth = 1
            while depth:
                token = self.take()
                depth += {'(': 1, ')': -1}.get(token, 0)
        name = self.identifier(self.take())
        self.take('(')
        pins = {}
        while self.peek() != ')':
            self.take('.')
            pin = self.take()
            self.take('(')
            pins[pin] = self.expression() if self.peek() != ')' else []
            self.take(')')
            if self.peek() == ',':
                self.take()
        self.take(')')
        self.take(';')
        self.add_instance(master, name, pins)

    def add_instance(self, master, name, pins):
        index = len(self.names)
        self.names.append(name)
        self.masters.append(master)
        self.pins.append(pins)
        output_pins = {'Y'} if master == 'assign' else OUTPUT_PINS
        for pin, bits in pins.items():
            for bit in bits:
                if pin in output_pins:
                    if bit in self.drivers:
                        self.problems.append('net %s has two drivers (%s and %s)'
                                             % (bit, self.names[self.drivers[bit][0]], name))
                    self.drivers[bit] = (index, pin)
                else:
                    self.loads.setdefault(bit, []).append((index, pin))

    def net(self, index, pin):
        bits = self.pins[index].get(pin) or [None]
        return bits[0]

    def kind(self, index):
        master = self.masters[index]
        return 'buffer' if master == 'assign' else cell_kind(master)


# CLOCK ROOTS
# The port that clocks a net, and whether the clock arrives inverted
def clock_root(netlist, net, memo):
    path = []
    root = None
    while True:
        if net in memo:
            root = memo[net]
            break
        path.append(net)
        if net in netlist.inputs:
            root = (net, False)
            break
        driver = netlist.drivers.get(net)
        if driver is None or len(path) > 64:
            break
        index = driver[0]
        kind = netlist.kind(index)
        if kind in ('buffer', 'inverter'):
            net = netlist.net(index, 'A')
        elif kind == 'gate':
            net = netlist.net(index, 'CLK')
        else:
            break
    inverted = False if root is None else root[1]
    # The walk went from the load back to the root, so parities are counted from the far end.
    for item in reversed(path):
        driver = netlist.drivers.get(item)
        if root is not None and driver is not None and netlist.kind(driver[0]) == 'inverter':
            inverted = not inverted
        memo[item] = None if root is None else (root[0], inverted)
    return memo[path[0]] if path else root


def domain_name(root):
    if root is None:
        return 'none'
    return ('~' if root[1] else '') + root[0]


# FIRST STAGES
# The source of a flop's D pin through buffers and inverters
def data_source(netlist, net):
    for _ in range(64):
        if net is None:
            return ('none', net)
        if net in netlist.inputs:
            return ('port', net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return ('none', net)
        if netlist.kind(driver[0]) in ('buffer', 'inverter'):
            net = netlist.net(driver[0], 'A')
        else:
            return ('cell', driver[0])
    return ('none', net)


def flop_clock(netlist, index, memo):
    return clock_root(netlist, netlist.net(index, 'CLK'), memo)


def first_stage(netlist, index, memo):
    kind, source = data_source(netlist, netlist.net(index, 'D'))
    if kind == 'port':
        return source not in CLOCK_PORTS and not source.startswith('const:')
    if kind == 'cell' and netlist.kind(source) == 'scan':
        return flop_clock(netlist, source, memo) != flop_clock(netlist, index, memo)
    return False


# CHAINS
# Scan inputs, lockup latches and scan outputs that a net reaches through buffers and inverters
def next_stages(netlist, net):
    found = []
    others = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.outputs:
            if current.startswith('scan_out['):
                found.append(('port', current, inversions))
            else:
                others.append('port ' + current)
        for index, pin in netlist.loads.get(current, ()):
            kind = netlist.kind(index)
            if kind == 'scan' and pin == 'SI':
                found.append(('scan', index, inversions))
            elif kind == 'latch' and pin == 'D':
                found.append(('latch', index, inversions))
            elif kind in ('buffer', 'inverter') and pin == 'A':
                output = netlist.net(index, 'Y')
                if output is not None:
                    stack.append((output, inversions + (kind == 'inverter')))
            else:
                others.append('%s %s.%s' % (netlist.masters[index], netlist.names[index], pin))
    return found, others


def stage_name(netlist, stage):
    if stage[0] == 'port':
        return 'port ' + stage[1]
    return netlist.names[stage[1]]


def trace(netlist, chain, visited, memo, failures):
    start = 'scan_in[%d]' % chain
    end = 'scan_out[%d]' % chain
    record = {'chain': chain, 'flops': 0, 'latches': 0, 'inversions': 0, 'domains': [], 'last': None, 'order': []}
    if start not in netlist.inputs or end not in netlist.outputs:
        failures.append('chain %d: no port %s or %s' % (chain, start, end))
        return None
    net = start
    previous = None
    previous_clock = None
    pending_latch = None
    while True:
        found, others = next_stages(netlist, net)
        if not found:
            where = 'after ' + netlist.names[previous] if previous is not None else 'at ' + start
            failures.append('chain %d stops %s at net %s: no scan input, lockup latch or scan output among its loads (%s)'
                            % (chain, where, net, ', '.join(others[:4]) or 'no other loads'))
            return None
        if len(found) > 1:
            failures.append('chain %d forks at net %s to %s' % (chain, net, ', '.join(stage_name(netlist, stage) for stage in found)))
            return None
        kind, target, inversions = found[0]
        record['inversions'] += inversions
        if kind == 'port':
            if target != end:
                failures.append('chain %d ends at %s instead of %s' % (chain, target, end))
                return None
            if pending_latch is not None:
                failures.append('chain %d ends on lockup latch %s' % (chain, netlist.names[pending_latch]))
            break
        if target in visited:
            failures.append('chain %d reaches %s a second time (first on chain %d)'
                            % (chain, netlist.names[target], visited[target]))
            return None
        visited[target] = chain
        if kind == 'latch':
            if pending_latch is not None:
                failures.append('chain %d has two lockup latches in a row at %s' % (chain, netlist.names[target]))
            latch_clock = flop_clock(netlist, target, memo)
            if previous is None:
                failures.append('chain %d starts on lockup latch %s' % (chain, netlist.names[target]))
            elif latch_clock != previous_clock:
                failures.append('lockup latch %s on chain %d is clocked by %s, its launching flop %s by %s'
                                % (netlist.names[target], chain, domain_name(latch_clock),
                                   netlist.names[previous], domain_name(previous_clock)))
            record['latches'] += 1
            pending_latch = target
            net = netlist.net(target, 'Q')
            continue
        clock = flop_clock(netlist, target, memo)
        if clock is None or clock[1]:
            failures.append('scan flop %s on chain %d is clocked by %s' % (netlist.names[target], chain, domain_name(clock)))
        if previous is not None and previous_clock != clock and pending_latch is None:
            failures.append('chain %d crosses from %s to %s at %s without a lockup latch'
                            % (chain, domain_name(previous_clock), domain_name(clock), netlist.names[target]))
        if previous is not None and previous_clock == clock and pending_latch is not None:
            failures.append('chain %d has lockup latch %s between two flops of %s'
                            % (chain, netlist.names[pending_latch], domain_name(clock)))
        pending_latch = None
        domains = record['domains']
        if domains and domains[-1][0] == domain_name(clock):
            domains[-1][1] += 1
        else:
            domains.append([domain_name(clock), 1])
        record['flops'] += 1
        record['inversions'] += 1
        record['order'].append(target)
        previous = target
        previous_clock = clock
        net = netlist.net(target, 'QN')
        if net is None:
            failures.append('chain %d stops at %s: QN is unconnected' % (chain, netlist.names[target]))
            return None
    record['last'] = previous
    return record


# REPORTS
def write_include(path, records):
    flops = ', '.join(str(record['flops']) for record in records)
    inverts = ', '.join(str(record['inversions'] % 2) for record in records)
    with open(path, 'w') as handle:
        handle.write('localparam int SCAN_CHAINS = %d;\n' % len(records))
        handle.write('localparam int CHAIN_FLOPS [SCAN_CHAINS] = \'{%s};\n' % flops)
        handle.write('localparam bit CHAIN_INVERTS [SCAN_CHAINS] = \'{%s};\n' % inverts)
        handle.write('localparam int SHORTEST_CHAIN = %d;\n' % min(record['flops'] for record in records))
        handle.write('localparam int LONGEST_CHAIN = %d;\n' % max(record['flops'] for record in records))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--include', help='chain lengths and parities for the testbench')
    parser.add_argument('--order', help='every chain\'s flops from scan input to scan output')
    parser.add_argument('--chains', type=int, default=CHAINS)
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist)
    except (OSError, SyntaxError, ValueError) as error:
        print('FAIL: %s: %s' % (options.netlist, error))
        return 1
    failures = list(netlist.problems)

    # CELLS
    scan_flops = []
    unknown = {}
    for index, master in enumerate(netlist.masters):
        kind = netlist.kind(index)
        if kind is None:
            unknown.setdefault(master, netlist.names[index])
        elif kind == 'flop':
            failures.append('%s (%s) is neither a scan flop, a lockup latch nor a clock gate' % (netlist.names[index], master))
        elif kind == 'scan':
            scan_flops.append(index)
    for master, name in sorted(unknown.items()):
        failures.append('unknown cell %s (%s)' % (master, name))

    # TRACE
    visited = {}
    memo = {}
    records = []
    for chain in range(options.chains):
        record = trace(netlist, chain, visited, memo, failures)
        if record is not None:
            records.append(record)

    orphans = [index for index in scan_flops if index not in visited]
    if orphans:
        failures.append('%d scan flop%s on no chain, such as %s'
                        % (len(orphans), '' if len(orphans) == 1 else 's', netlist.names[orphans[0]]))

    print('chain  flops  latches  inversions  parity  domains')
    for record in records:
        domains = ' '.join('%s:%d' % (name, count) for name, count in record['domains']) or 'none'
        print('%5d  %5d  %7d  %10d  %6s  %s' % (record['chain'], record['flops'], record['latches'], record['inversions'],
                                               'odd' if record['inversions'] % 2 else 'even', domains))
    for record in records:
        if record['flops'] == 0:
            failures.append('chain %d holds no flop' % record['chain'])
        elif first_stage(netlist, record['last'], memo):
            print('note: chain %d ends on %s, the first stage of a synchronizer' % (record['chain'], netlist.names[record['last']]))
    if records:
        lengths = [record['flops'] for record in records]
        print('total: %d scan flops in %d chains, %d to %d a chain, %d lockup latches'
              % (sum(lengths), len(records), min(lengths), max(lengths), sum(record['latches'] for record in records)))

    for failure in failures:
        print('FAIL: ' + failure)
    if failures or len(records) != options.chains:
        return 1
    if options.include:
        write_include(options.include, records)
    if options.order:
        with open(options.order, 'w') as handle:
            for record in records:
                for position, index in enumerate(record['order']):
                    handle.write('%d %d %s\n' % (record['chain'], position, netlist.names[index]))
    print('chains traced')
    return 0


if __name__ == '__main__':
    sys.exit(main())

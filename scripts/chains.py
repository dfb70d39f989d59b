#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write their shape for the scan shift bench."""

import argparse
import re
import sys
from pathlib import Path


# Liberty

def read_liberty(path, cells):
    text = re.sub(r'/\*.*?\*/', ' ', Path(path).read_text(), flags=re.S)
    stack = []
    statement = re.compile(r'[^{};]*[{};]')
    for match in statement.finditer(text):
        body = match.group(0)
        end = body[-1]
        head = body[:-1].strip()
        if end == '{':
            group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)', head)
            kind, name = (group.group(1), group.group(2).strip()) if group else (head, '')
            stack.append((kind, name))
            if kind == 'cell':
                cells[name] = {'pins': {}, 'sequential': False, 'clock_gate': False}
            elif kind in ('ff', 'latch', 'statetable') and len(stack) == 3:
                cells[stack[1][1]]['sequential'] = True
            elif kind in ('pin', 'bus') and len(stack) >= 3 and stack[1][0] == 'cell':
                pins = cells[stack[1][1]]['pins']
                pins.setdefault(name, {'direction': None, 'function': None, 'clock': False})
        elif end == '}':
            if stack:
                stack.pop()
        else:
            attribute = re.match(r'(\w+)\s*:\s*(.*)', head, re.S)
            if not attribute or len(stack) < 2 or stack[1][0] != 'cell':
                continue
            key, value = attribute.group(1), attribute.group(2).strip().strip('"')
            cell = cells[stack[1][1]]
            if len(stack) == 2 and key == 'clock_gating_integrated_cell':
                cell['clock_gate'] = True
            if stack[-1][0] in ('pin', 'bus') and len(stack) in (3, 4):
                pin = cell['pins'][stack[2][1]] if len(stack) == 3 else cell['pins'].setdefault(
                    stack[3][1], {'direction': None, 'function': None, 'clock': False})
                if key == 'direction':
                    pin['direction'] = value
                elif key == 'function':
                    pin['function'] = value.replace(' ', '')
                elif key in ('clock', 'clock_gate_clock_pin') and value == 'true':
                    pin['clock'] = True


# Verilog netlist

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>\S)
""", re.X | re.S)


def tokenize(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != 'comment':
            yield kind, match.group(kind)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]


def constant_bits(text):
    width, _, digits = text.partition("'")
    base = digits.lstrip('sS')[0].lower()
    digits = digits.lstrip('sS')[1:].replace('_', '')
    if base == 'b':
        bits = list(digits)
    elif base == 'h':
        bits = [bit for digit in digits for bit in (4 * digit if digit in 'xXzZ' else f'{int(digit, 16):04b}')]
    else:
        bits = list(f'{int(digits, 8 if base == "o" else 10):b}')
    if width:
        bits = (['0'] * int(width) + bits)[-int(width):]
    return ['const' + bit.lower() for bit in bits]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokenize(text))
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise ValueError(f'expected {expected!r}, found {value!r}')
        self.index += 1
        return value

    def range(self):
        self.take('[')
        high = int(self.take())
        self.take(':')
        low = int(self.take())
        self.take(']')
        return high, low

    def expression(self, module):
        if self.peek() == '{':
            self.take('{')
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == '}':
                    return bits
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind in ('constant', 'number'):
            return constant_bits(value if kind == 'constant' else f"32'd{value}")
        name = value
        if self.peek() == '[':
            self.take('[')
            high = int(self.take())
            if self.peek() == ':':
                self.take(':')
                low = int(self.take())
                self.take(']')
                step = -1 if high >= low else 1
                return [f'{name}[{index}]' for index in range(high, low + step, step)]
            self.take(']')
            return [f'{name}[{high}]']
        return module.bits(name)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != 'module':
                continue
            module = Module(self.take())
            self.module_body(module)
            found[module.name] = module
        return found

    def module_body(self, module):
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                value = self.take()
                if value != ',':
                    module.ports.append(value)
            self.take(')')
        self.take(';')
        while True:
            word = self.take()
            if word == 'endmodule':
                return
            if word in ('input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1'):
                declared_range = self.range() if self.peek() == '[' else None
                while True:
                    name = self.take()
                    if declared_range:
                        module.ranges[name] = declared_range
                    if word in ('input', 'output', 'inout'):
                        module.direction[name] = word
                    if self.take() == ';':
                        break
            elif word == 'assign':
                left = self.expression(module)
                self.take('=')
                right = self.expression(module)
                self.take(';')
                module.assigns.append((left, right))
            elif self.peek() == '#':
                raise ValueError(f'parameterized instance of {word} in {module.name}')
            else:
                name = self.take()
                self.take('(')
                pins = {}
                while self.peek() != ')':
                    if self.take() == ',':
                        continue
                    pin = self.take()
                    self.take('(')
                    pins[pin] = [] if self.peek() == ')' else self.expression(module)
                    self.take(')')
                self.take(')')
                self.take(';')
                module.instances.append((word, name, pins))


# Flat connectivity

class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = modules[top]
        self.parent = {}
        self.pins = {}
        self.drivers = {}
        self.leaves = {}
        self.flatten(self.top, '', {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith('const'):
                first, second = second, first
            self.parent[second] = first

    def flatten(self, module, prefix, outside):
        def local(bit):
            if bit.startswith('const'):
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module.assigns:
            for target, source in zip(left, right[-len(left):]):
                self.join(local(target), local(source))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    for formal, actual in zip(child.bits(pin), bits):
                        mapping[formal] = local(actual)
                self.flatten(child, path + '/', mapping)
                continue
            if cell not in self.cells:
                raise ValueError(f'{path}: cell {cell} is neither a module of the netlist nor in the Liberty files')
            self.leaves[path] = cell
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - offset}]'
                    self.pins[(path, pin_name)] = local(bit)

    def build_drivers(self):
        for (path, pin), net in self.pins.items():
            cell = self.cells[self.leaves[path]]
            direction = cell['pins'].get(pin, {}).get('direction')
            if direction is None:
                direction = cell['pins'].get(pin.split('[')[0], {}).get('direction')
            if direction == 'output':
                root = self.find(net)
                if root in self.drivers:
                    raise ValueError(f'net {root} has two drivers, {self.drivers[root]} and {(path, pin)}')
                self.drivers[root] = (path, pin)
        for port in self.top.ports:
            if self.top.direction.get(port) == 'input':
                for bit in self.top.bits(port):
                    self.drivers.setdefault(self.find(bit), ('port', bit))

    def net(self, path, pin):
        if (path, pin) not in self.pins:
            raise ValueError(f'{path} has nothing on pin {pin}')
        return self.find(self.pins[(path, pin)])

    def driver(self, net):
        root = self.find(net)
        if root.startswith('const'):
            return ('constant', root[5:])
        return self.drivers.get(root)

    def single_input(self, path, pin):
        """The input that a buffer or inverter output follows, and whether it inverts."""
        function = self.cells[self.leaves[path]]['pins'][pin]['function'] or ''
        match = re.fullmatch(r'\(?(!?)\(?(\w+)\)?\)?', function)
        if not match:
            return None
        return match.group(2), match.group(1) == '!'


def is_scan_flop(cell):
    return cell['sequential'] and {'SCD', 'SCE'} <= set(cell['pins'])


def trace_chain(design, chain):
    """Walk from scan_out[chain] back to scan_in[chain]. Gives the flops from
    scan_in on, and whether each link inverts, from the one into the first
    flop to the one out to scan_out."""
    net = design.find(f'scan_out[{chain}]')
    flops = []
    inverted = False
    seen = set()
    while True:
        if net in seen:
            raise ValueError(f'chain {chain} loops back on net {net}')
        seen.add(net)
        driver = design.driver(net)
        if driver is None:
            raise ValueError(f'chain {chain} is broken: net {net} has no driver')
        path, pin = driver
        if path == 'port':
            if pin != f'scan_in[{chain}]':
                raise ValueError(f'chain {chain} starts at port {pin}, not scan_in[{chain}]')
            flops.append(('scan_in', inverted))
            break
        if path == 'constant':
            raise ValueError(f'chain {chain} is broken: net {net} is tied to {pin}')
        cell = design.cells[design.leaves[path]]
        if is_scan_flop(cell) and pin in ('Q', 'Q_N'):
            flops.append((path, inverted != (pin == 'Q_N')))
            inverted = False
            net = design.net(path, 'SCD')
            continue
        follow = design.single_input(path, pin)
        if follow is None:
            raise ValueError(f'chain {chain} is broken at {path} ({design.leaves[path]}), which is no buffer or inverter')
        inverted = inverted != follow[1]
        net = design.net(path, follow[0])
    # The walk collected each flop with the inversion between its output and
    # the next element, and ends with the inversion from scan_in.
    flops.reverse()
    order = [entry[0] for entry in flops[1:]]
    links = [entry[1] for entry in flops]
    return order, links


def cone_ports(design, net, limit=64):
    """Input ports and constants in the combinational cone of a net."""
    found = set()
    pending = [design.find(net)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > limit:
            raise ValueError(f'the cone of {net} is larger than {limit} nets')
        driver = design.driver(net)
        if driver is None:
            found.add('undriven')
            continue
        path, pin = driver
        if path in ('port', 'constant'):
            found.add(f'{path} {pin}')
            continue
        cell = design.cells[design.leaves[path]]
        if cell['sequential']:
            found.add('register')
            continue
        for input_pin, info in cell['pins'].items():
            if info['direction'] == 'input' and (path, input_pin) in design.pins:
                pending.append(design.net(path, input_pin))
    return found


def clock_root(design, path):
    net = design.net(path, 'CLK')
    for _ in range(256):
        driver = design.driver(net)
        if driver is None:
            raise ValueError(f'the clock of {path} is undriven')
        source, pin = driver
        if source == 'port':
            return pin
        if source == 'constant':
            raise ValueError(f'the clock of {path} is tied to {pin}')
        cell = design.cells[design.leaves[source]]
        if cell['clock_gate']:
            clock_pins = [name for name, info in cell['pins'].items() if info['clock'] and info['direction'] == 'input']
            if len(clock_pins) != 1:
                raise ValueError(f'cannot tell the clock input of {design.leaves[source]}')
            net = design.net(source, clock_pins[0])
            continue
        follow = design.single_input(source, pin)
        if follow is None:
            raise ValueError(f'the clock of {path} passes through {source} ({design.leaves[source]})')
        net = design.net(source, follow[0])
    raise ValueError(f'the clock of {path} passes more than 256 cells')


def plain(path):
    return path.replace('\\', '')


def eco_registers(plan):
    """The flops that an ECO plan adds, from its register lines."""
    names = []
    for line in Path(plan).read_text().splitlines():
        words = line.split()
        if words[:1] == ['register'] and len(words) > 1:
            names.append(words[1])
    return names


def compare_chains(chains, reference, added):
    """Each chain must be the reference's chain with only the ECO's own flops
    put in. Gives the failures and a line for each chain that changed."""
    if len(chains) != len(reference):
        return [f'{len(chains)} chains, the reference has {len(reference)}'], []
    failures = []
    changes = []
    for chain, (order, before) in enumerate(zip(chains, reference)):
        names = [plain(path) for path in order]
        before = [plain(path) for path in before]
        kept = [name for name in names if name not in added]
        if kept != before:
            known = set(before)
            remaining = set(kept)
            strange = [name for name in kept if name not in known]
            lost = [name for name in before if name not in remaining]
            if strange:
                failures.append(f'chain {chain} holds {strange[0]}, which neither the reference nor the ECO plan has')
            elif lost:
                failures.append(f'chain {chain} lost {lost[0]} of the reference')
            else:
                index = next(index for index, (new, old) in enumerate(zip(kept, before)) if new != old)
                failures.append(f'chain {chain} differs from the reference at flop {index}: {kept[index]} where '
                                f'the reference has {before[index]}')
            continue
        if len(names) == len(before):
            continue
        inserted = []
        for index, name in enumerate(names):
            if name in added:
                previous = names[index - 1] if index > 0 else f'scan_in[{chain}]'
                following = names[index + 1] if index + 1 < len(names) else f'scan_out[{chain}]'
                inserted.append(f'{name} at place {index + 1} from scan_in[{chain}], between {previous} and {following}')
        changes.append(f'chain {chain:2d}: {len(before)} flops in the reference, {len(names)} now, '
                       + '; '.join(inserted))
    on_chains = {plain(path) for order in chains for path in order}
    for name in added:
        if name not in on_chains:
            failures.append(f'{name} of the ECO plan is on no chain')
    return failures, changes


def chain_list(top, chains):
    """The chains in shift order, as the hand-off carries them."""
    lines = [f'# Scan chains of {top}, generated from its netlist by scripts/chains.py --chain-list',
             '# Each chain line gives its number, clock, length and ports. Its flip-flops follow in shift order,',
             '# from the one after scan_in to the one before scan_out, and "inverted" marks a flip-flop or scan_out',
             '# that holds the complement of the bit shifted in.']
    for chain, (order, links, _, domains) in enumerate(chains):
        inverted = links[0]
        flops = []
        for place, path in enumerate(order, 1):
            flops.append(f'{place} {plain(path)}' + (' inverted' if inverted else ''))
            inverted = inverted != links[place]
        lines.append('')
        lines.append(f'chain {chain} clock {" ".join(sorted(domains))} length {len(order)} '
                     f'scan_in scan_in[{chain}] scan_out scan_out[{chain}]' + (' inverted' if inverted else ''))
        lines += flops
    return '\n'.join(lines) + '\n'


def bit_literal(bits):
    value = sum(1 << index for index, bit in enumerate(bits) if bit)
    return f"{len(bits)}'h{value:x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', action='append', required=True, help='netlist files, the top level first')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--limit', type=int, default=1000, help='most flops a chain may hold')
    parser.add_argument('--resets', nargs='+', default=['rst_n'], help='reset ports that the bench pulses')
    parser.add_argument('--header', help='SystemVerilog parameters for the bench')
    parser.add_argument('--chain-list', help='the chains in shift order, one flop a line, for the hand-off')
    parser.add_argument('--reference', action='append', help='netlist files of the layout that an ECO started from, '
                        'the top level first')
    parser.add_argument('--eco-plan', help='the ECO plan, whose register lines name the flops that the ECO adds')
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    modules = {}
    for path in args.netlist:
        modules.update(Parser(Path(path).read_text()).modules())
    if args.top not in modules:
        sys.exit(f'error: no module {args.top} in {" ".join(args.netlist)}')

    design = Design(modules, cells, args.top)
    design.build_drivers()
    top = design.top
    if 'scan_out' not in top.ranges or 'scan_in' not in top.ranges:
        sys.exit(f'error: {args.top} has no scan_in and scan_out buses')
    chain_count = len(top.bits('scan_out'))

    failures = []
    chains = []
    for chain in range(chain_count):
        try:
            order, links = trace_chain(design, chain)
        except ValueError as error:
            failures.append(str(error))
            chains.append(None)
            continue
        domains = set()
        cleared = []
        for path in order:
            try:
                domains.add(clock_root(design, path))
                ports = cone_ports(design, design.net(path, 'RESET_B'))
            except ValueError as error:
                failures.append(f'chain {chain}: {error}')
                ports = set()
            cleared.append(any(f'port {reset}' in ports for reset in args.resets))
            if ports - {f'port {reset}' for reset in args.resets} - {'constant 1'}:
                if not cleared[-1]:
                    failures.append(f'chain {chain}: the reset of {path} comes from {", ".join(sorted(ports))}')
        chains.append((order, links, cleared, domains))
        print(f'chain {chain:2d}: {len(order):4d} flops, clock {", ".join(sorted(domains)) or "none"}, '
              f'{sum(cleared)} cleared by reset, {sum(links)} inverting links')
        if len(order) > args.limit:
            failures.append(f'chain {chain} holds {len(order)} flops, more than {args.limit}')
        if len(domains) != 1:
            failures.append(f'chain {chain} spans clock domains {", ".join(sorted(domains))}')
        if not order:
            failures.append(f'chain {chain} holds no flop')

    # Every flop must sit on exactly one chain
    on_chain = {}
    for chain, entry in enumerate(chains):
        for path in entry[0] if entry else []:
            if path in on_chain:
                failures.append(f'{path} is on chains {on_chain[path]} and {chain}')
            on_chain[path] = chain
    registers = [path for path, cell in design.leaves.items()
                 if cells[cell]['sequential'] and not cells[cell]['clock_gate']]
    missing = [path for path in registers if path not in on_chain]
    print(f'{len(on_chain)} of {len(registers)} registers on {chain_count} chains')
    for path in missing[:10]:
        failures.append(f'{path} ({design.leaves[path]}) is on no chain')
    if len(missing) > 10:
        failures.append(f'and {len(missing) - 10} more registers on no chain')

    # Chains against the layout that the ECO started from
    if args.reference:
        reference_modules = {}
        for path in args.reference:
            reference_modules.update(Parser(Path(path).read_text()).modules())
        reference = Design(reference_modules, cells, args.top)
        reference.build_drivers()
        reference_chains = []
        for chain in range(len(reference.top.bits('scan_out'))):
            try:
                reference_chains.append(trace_chain(reference, chain)[0])
            except ValueError as error:
                failures.append(f'reference: {error}')
        added = eco_registers(args.eco_plan) if args.eco_plan else []
        if not failures:
            found, changes = compare_chains([entry[0] for entry in chains], reference_chains, set(added))
            failures += found
            print(f'against {args.reference[0]}: {len(changes)} chains changed, '
                  f'{len(added)} flops added by the ECO plan')
            for change in changes:
                print(change)

    for failure in failures:
        print(f'error: {failure}')
    if failures:
        sys.exit(1)

    if args.header:
        longest = max(len(entry[0]) for entry in chains)
        lines = [f'// Scan chains of {" ".join(args.netlist)}',
                 f'localparam int CHAINS = {chain_count};',
                 f'localparam int LONGEST = {longest};',
                 'localparam int CHAIN_LENGTH [CHAINS] = \'{' + ', '.join(str(len(entry[0])) for entry in chains) + '};']
        inverted = [bit_literal(entry[1] + [False] * (longest - len(entry[0]))) for entry in chains]
        cleared = [bit_literal(entry[2] + [False] * (longest - len(entry[0]))) for entry in chains]
        lines.append(f'localparam bit [LONGEST:0] CHAIN_INVERTED [CHAINS] = \'{{{", ".join(inverted)}}};')
        lines.append(f'localparam bit [LONGEST-1:0] CHAIN_CLEARED [CHAINS] = \'{{{", ".join(cleared)}}};')
        Path(args.header).write_text('\n'.join(lines) + '\n')

    if args.chain_list:
        Path(args.chain_list).write_text(chain_list(args.top, chains))


if __name__ == '__main__':
    main()

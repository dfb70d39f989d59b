#!/usr/bin/env python3
"""Plan a functional ECO from a routed netlist and a patched synthesis.

The layout netlist is the released top as routed, the patched one the
synthesis of the patched RTL, both flat and with every register under its
RTL name. Both are simulated on the same drawn values of their registers,
macro outputs and ports. A register input, macro input or output port of
the patched netlist has changed when it reads a register that only the
patched netlist holds, or when its drawn values differ from the layout's.

The patched netlist's fan-in cone of each changed input is then copied,
gate by gate, back to nets that the layout already holds: a net that reads
no new register and whose drawn values equal those of a layout net is
taken from the layout and ends the cone. Drawn values can take a net for
another that differs on a few inputs only. Nets that look constant are
never taken for that reason, and the equivalence of the ECO's netlist with
the patched synthesis proves the rest.

The plan has one item a line, with names written in full and unescaped:

    cell NAME MASTER                  a gate to add
    pin CELL PIN NET                  a pin of an added gate on a new net
    leaf CELL PIN net NAME            a pin of an added gate on a layout net
    leaf CELL PIN const 0|1           a pin of an added gate on a tie cell
    register NAME MASTER SIBLING NET  a register to add, with the clock,
                                      reset and scan enable of SIBLING and
                                      its output on the new net NET
    input INSTANCE PIN NET            an input to reconnect to a new net,
    input INSTANCE PIN net NAME       or to a layout net

'diff' only prints the changed inputs and the size of the cone.
"""

import argparse
import fnmatch
import hashlib
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dl[hl]|s?lgcp|sdf)")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
ANTENNA = re.compile(r"sg13g2_antenna")     # diodes, which no Liberty holds
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlygate4sd\d+)_\d+$")
FUNCTION = re.compile(r"_\d+$")   # the drive strength, which sizing may change


def read_directions(liberty_files):
    """Output pins of every cell in the Liberty files, and their functions."""
    outputs = defaultdict(set)
    functions = {}
    for path in liberty_files:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                match = re.match(r"\s*bus\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    if match.group(1) == "output":
                        outputs[cell].add(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return outputs, functions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            yield token[1:]
        else:
            yield token


class Netlist:
    def __init__(self, path, bus_widths=None):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}          # name -> (master, {pin: net})
        self.read(path)

    def read(self, path):
        toks = list(tokens(open(path).read()))
        i = 0
        declared = {}

        def net_at(j):
            """A net reference at j: name, name[bit], constant; returns (nets, next)."""
            name = toks[j]
            if re.match(r"\d+'[bB]", name):
                bits = name.split("'")[1][1:].replace("_", "")
                return ["1'b" + b for b in bits], j + 1
            if j + 1 < len(toks) and toks[j + 1] == "[":
                bit = toks[j + 2]
                if toks[j + 3] == "]":
                    return [f"{name}[{bit}]"], j + 4
                raise ValueError(f"{path}: part select at {name}")
            if name in declared and declared[name] is not None:
                msb, lsb = declared[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{b}]" for b in range(msb, lsb + step, step)], j + 1
            # escaped names keep their brackets inside the token
            return [name], j + 1

        while i < len(toks):
            tok = toks[i]
            if tok in ("input", "output", "wire", "inout"):
                kind = tok
                i += 1
                width = None
                if toks[i] == "[":
                    width = (int(toks[i + 1]), int(toks[i + 3]))
                    i += 5
                while toks[i] != ";":
                    if toks[i] != ",":
                        name = toks[i]
                        declared[name] = width
                        if kind in ("input", "output"):
                            if width:
                                msb, lsb = width
                                step = -1 if msb >= lsb else 1
                                bits = [f"{name}[{b}]" for b in range(msb, lsb + step, step)]
                            else:
                                bits = [name]
                            (self.inputs if kind == "input" else self.outputs).update(bits)
                    i += 1
                i += 1
            elif tok in ("module", "endmodule"):
                while tok == "module" and toks[i] != ";":
                    i += 1
                i += 1
            elif tok == "assign":
                raise ValueError(f"{path}: assign statements are not read")
            elif re.match(r"[A-Za-z_\\]", tok) or tok not in (";",):
                master = tok
                name = toks[i + 1]
                if toks[i + 2] != "(":
                    raise ValueError(f"{path}: unread statement at {master} {name}")
                i += 3
                pins = {}
                while toks[i] != ")":
                    if toks[i] == ",":
                        i += 1
                        continue
                    if toks[i] != ".":
                        raise ValueError(f"{path}: positional connection in {name}")
                    pin = toks[i + 1]
                    assert toks[i + 2] == "("
                    i += 3
                    nets = []
                    if toks[i] == "{":
                        i += 1
                        while toks[i] != "}":
                            if toks[i] == ",":
                                i += 1
                                continue
                            got, i = net_at(i)
                            nets.extend(got)
                        i += 1
                    elif toks[i] != ")":
                        nets, i = net_at(i)
                    assert toks[i] == ")", (name, pin, toks[i])
                    i += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        width = len(nets)
                        for k, net in enumerate(nets):
                            pins[f"{pin}[{width - 1 - k}]"] = net
                assert toks[i + 1] == ";", (name, toks[i + 1])
                i += 2
                self.cells[name] = (master, pins)
            else:
                i += 1


# Drawn values come in blocks of 1,024 patterns, each with its own share of
# ones (1/2, 1/4, 3/4, 1/8, 7/8, 1/32, 31/32, 1/128), so that decodes and
# compares of many bits see both values too.
BLOCK = 1024
SHARES = [(1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or"), (7, "and")]
PATTERNS = BLOCK * len(SHARES)


def leaf_value(key):
    """The same drawn word for the same leaf in both netlists."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
    draw = random.Random(seed)
    value = 0
    for words, kind in SHARES:
        block = draw.getrandbits(BLOCK)
        for _ in range(words - 1):
            if kind == "and":
                block &= draw.getrandbits(BLOCK)
            else:
                block |= draw.getrandbits(BLOCK)
        value = (value << BLOCK) | block
    return value


def compile_function(text):
    """A Liberty function as a Python expression on words."""
    expr = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expr = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expr)
    return compile(expr.strip(), text, "eval")


class Values:
    """Drawn values of every net, from drawn values of the leaves."""

    def __init__(self, netlist, outputs, functions):
        self.netlist = netlist
        self.outputs = outputs
        self.functions = functions
        self.compiled = {}
        self.driver = {}
        for name, (master, pins) in netlist.cells.items():
            outs = outputs.get(master)
            if outs is None:
                if not ANTENNA.match(master):
                    raise ValueError(f"{netlist.path}: no Liberty cell {master}")
                outs = outputs[master] = set()
            for pin, net in pins.items():
                if pin.split("[")[0] in outs:
                    if net in self.driver:
                        raise ValueError(f"{netlist.path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.memo = {}

    def is_leaf_cell(self, master):
        return not master.startswith("sg13g2_") or SEQUENTIAL.match(master) or TIE.match(master)

    def is_gate_input(self, master, pin):
        return pin.split("[")[0] not in self.outputs[master]

    def leaf(self, net):
        """The leaf that drives net, or None for a gate."""
        if net.startswith("1'b"):
            return ("const", net[3:])
        if net in self.netlist.inputs:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        master = self.netlist.cells[name][0]
        if TIE.match(master):
            return ("const", "1" if "hi" in master else "0")
        if self.is_leaf_cell(master):
            return ("reg", name, pin)
        return None

    def of(self, net):
        mask = (1 << PATTERNS) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    self.memo[current] = mask if leaf[1] == "1" else 0
                elif leaf[0] == "undriven":
                    self.memo[current] = 0
                else:
                    self.memo[current] = leaf_value(" ".join(leaf))
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = {p: n for p, n in pins.items() if self.is_gate_input(master, p)}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            key = (master, out_pin)
            if key not in self.compiled:
                if key not in self.functions:
                    raise ValueError(f"no function for {master} {out_pin}")
                self.compiled[key] = compile_function(self.functions[key])
            v = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = eval(self.compiled[key], {}, {"v": v}) & mask
            stack.pop()
        return self.memo[net]

    def depends(self, net, leaves):
        """Whether net's fan-in cone reaches one of leaves (cells or ports)."""
        key = ("depends", net)
        if key in self.memo:
            return self.memo[key]
        stack = [net]
        while stack:
            current = stack[-1]
            k = ("depends", current)
            if k in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[k] = (leaf[0] == "reg" and leaf[1] in leaves) or (leaf[0] == "port" and leaf[1] in leaves)
                stack.pop()
                continue
            name, _ = self.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = [n for p, n in pins.items() if self.is_gate_input(master, p)]
            missing = [n for n in inputs if ("depends", n) not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[k] = any(self.memo[("depends", n)] for n in inputs)
            stack.pop()
        return self.memo[key]

    def cone(self, net, cells):
        """Gates of net's fan-in cone, up to the leaves, into cells."""
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None:
                continue
            name, _ = self.driver[current]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.netlist.cells[name]
            for pin, n in pins.items():
                if self.is_gate_input(master, pin):
                    stack.append(n)


def changed_inputs(layout, patched, l_val, p_val, new_leaves):
    """Inputs of registers, clock gates and macros, and output ports, that
    changed, and the registers that only the patched netlist holds."""
    changes = []
    for name, (master, pins) in sorted(patched.cells.items()):
        if not p_val.is_leaf_cell(master) or TIE.match(master):
            continue
        if name not in layout.cells:
            changes.append((name, None, "new"))
            continue
        l_pins = layout.cells[name][1]
        for pin, net in sorted(pins.items()):
            if not p_val.is_gate_input(master, pin):
                continue
            if pin not in l_pins:
                changes.append((name, pin, "new pin"))
            elif p_val.depends(net, new_leaves) or l_val.of(l_pins[pin]) != p_val.of(net):
                changes.append((name, pin, "cone"))
    for name, (master, _) in layout.cells.items():
        if l_val.is_leaf_cell(master) and not TIE.match(master) and master.startswith("sg13g2_") \
                and SEQUENTIAL.match(master) and name not in patched.cells:
            changes.append((name, None, "removed"))
    for port in sorted(patched.outputs):
        if port not in layout.outputs:
            changes.append((port, None, "new port"))
        elif p_val.depends(port, new_leaves) or l_val.of(port) != p_val.of(port):
            changes.append((port, None, "output port"))
    return changes


class Plan:
    """The gates to add, walking the patched netlist back to layout nets."""

    def __init__(self, layout, patched, l_val, p_val, new_leaves, prefix, max_fanout):
        self.layout = layout
        self.patched = patched
        self.l_val = l_val
        self.p_val = p_val
        self.new_leaves = new_leaves
        self.prefix = prefix
        self.max_fanout = max_fanout
        self.cells = {}
        self.nets = {}
        self.lines = []
        self.new_loads = defaultdict(list)
        mask = (1 << PATTERNS) - 1

        # Room on each layout net under the fan-out limit
        self.room = defaultdict(lambda: max_fanout)
        for name, (master, pins) in layout.cells.items():
            if ANTENNA.match(master):
                continue
            for pin, net in pins.items():
                if l_val.is_gate_input(master, pin):
                    self.room[net] -= 1
        for port in layout.outputs:
            self.room[port] -= 1

        # Layout nets by value; a port's own net feeds only its buffer
        self.by_value = defaultdict(list)
        for net in sorted(self.layout_nets()):
            value = l_val.of(net)
            if value in (0, mask) or net in layout.inputs:
                continue
            self.by_value[value].append(net)

    def layout_nets(self):
        nets = set(self.l_val.driver) | self.layout.inputs
        return {n for n in nets if not n.startswith("1'b")}

    def ref(self, net):
        """A layout net for net, or the new net of the gate that drives it."""
        leaf = self.p_val.leaf(net)
        if leaf is not None and leaf[0] == "const":
            return f"const {leaf[1]}"
        if leaf is not None and leaf[0] == "reg" and leaf[1] in self.new_leaves:
            return self.new_net(net)
        if net in self.nets:
            return self.nets[net]
        if not self.p_val.depends(net, self.new_leaves):
            # the layout net of this value with the most room left
            candidates = self.by_value.get(self.p_val.of(net), [])
            if candidates:
                best = max(candidates, key=lambda n: (self.room[n], n))
                self.room[best] -= 1
                return f"net {best}"
        if leaf is not None:
            raise ValueError(f"no layout net for the leaf {' '.join(leaf)}")
        name, _ = self.p_val.driver[net]
        self.add_cell(name)
        return self.new_net(net)

    def new_net(self, net):
        if net not in self.nets:
            self.nets[net] = f"{self.prefix}net_{len(self.nets)}"
        return self.nets[net]

    def add_cell(self, name):
        if name in self.cells:
            return
        new_name = f"{self.prefix}{len(self.cells)}"
        self.cells[name] = new_name
        master, pins = self.patched.cells[name]
        targets = {pin: self.ref(net) for pin, net in sorted(pins.items())
                   if self.p_val.is_gate_input(master, pin)}
        self.lines.append(f"cell {new_name} {master}")
        for pin, net in sorted(pins.items()):
            if pin in targets:
                target = targets[pin]
                kind = "pin" if target.startswith(self.prefix) else "leaf"
                self.lines.append(f"{kind} {new_name} {pin} {target}")
                self.new_loads[target].append(len(self.lines) - 1)
            else:
                self.lines.append(f"pin {new_name} {pin} {self.new_net(net)}")

    def reused(self):
        return [line.split()[4] for line in self.lines if line.startswith("leaf") and line.split()[3] == "net"] \
            + [line.split()[4] for line in self.lines if line.startswith("input") and line.split()[3] == "net"]

    def input(self, instance, pin, net):
        target = self.ref(net)
        self.lines.append(f"input {instance} {pin} {target}")
        self.new_loads[target].append(len(self.lines) - 1)

    def split_fanout(self, buffer_master, dead):
        """Buffers for the nets that the ECO loads over the fan-out limit.
        The ECO's loads of such a net move to buffers, a group of at most
        max_fanout each. Where the released loads that stay leave no room for
        the buffers, some of them move to the buffers too."""
        released = defaultdict(list)
        for name, (master, pins) in self.layout.cells.items():
            if ANTENNA.match(master) or name in dead:
                continue
            for pin, net in pins.items():
                if self.l_val.is_gate_input(master, pin):
                    released[net].append(f"{name} {pin}")
        count = 0
        for target, loads in sorted(self.new_loads.items()):
            if target.startswith("net "):
                net = target[4:]
                stay = sorted(released[net]) + (["port"] if net in self.layout.outputs else [])
            else:
                net = target
                stay = []
            if len(stay) + len(loads) <= self.max_fanout:
                continue
            moved = 0
            while len(stay) - moved + -(-(len(loads) + moved) // self.max_fanout) > self.max_fanout:
                moved += 1
            moving = [load for load in stay if load != "port"][:moved]
            if len(moving) < moved:
                raise ValueError(f"{net}: no room for buffers")
            entries = [("line", index) for index in loads] + [("released", load) for load in moving]
            groups = [entries[i:i + self.max_fanout] for i in range(0, len(entries), self.max_fanout)]
            for group in groups:
                name = f"{self.prefix}buffer_{count}"
                out = f"{self.prefix}buffer_net_{count}"
                count += 1
                self.lines.append(f"cell {name} {buffer_master}")
                self.lines.append(f"{'pin' if target == net else 'leaf'} {name} A {target}")
                self.lines.append(f"pin {name} X {out}")
                for kind, entry in group:
                    if kind == "line":
                        words = self.lines[entry].split(" ")
                        if words[0] == "leaf":
                            words = ["pin"] + words[1:3] + [out]
                        elif words[0] == "input":
                            words = words[:3] + [out]
                        else:
                            words[-1] = out
                        self.lines[entry] = " ".join(words)
                    else:
                        self.lines.append(f"input {entry} {out}")
        return count


def released_cone(layout, l_val, changes, reused):
    """Gates of the layout that drive only the inputs that move, and so go."""
    loads = defaultdict(set)
    for name, (master, pins) in layout.cells.items():
        for pin, net in pins.items():
            if l_val.is_gate_input(master, pin) and not ANTENNA.match(master):
                loads[net].add((name, pin))
    moving = {(name, pin) for name, pin, why in changes if why == "cone"}
    dead = set()
    dead_nets = set()
    trimmed = set()
    stack = [layout.cells[name][1][pin] for name, pin in moving]
    while stack:
        net = stack.pop()
        if net in dead_nets or net in reused or net in layout.outputs:
            continue
        if any(load not in moving and load[0] not in dead for load in loads[net]):
            trimmed.add(net)
            continue
        leaf = l_val.leaf(net)
        if leaf is not None:
            trimmed.add(net)
            continue
        dead_nets.add(net)
        name, _ = l_val.driver[net]
        dead.add(name)
        master, pins = layout.cells[name]
        stack.extend(n for p, n in pins.items() if l_val.is_gate_input(master, p))
    return dead, dead_nets, trimmed - dead_nets


def find_sibling(netlist, name, pins):
    """A register with the same clock and reset nets, the nearest by name."""
    master = netlist.cells[name][0]
    best = None
    for other, (m, p) in sorted(netlist.cells.items()):
        if other == name or m != master:
            continue
        if all(p.get(k) == pins.get(k) for k in pins if k not in ("D", "Q")):
            score = len(os.path.commonprefix([other.split("$")[0], name.split("$")[0]]))
            if best is None or score > best[0]:
                best = (score, other)
    if best is None:
        raise ValueError(f"no register shares the clock and reset of {name}")
    return best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["diff", "plan"])
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco_", help="start of the added gates' and nets' names")
    parser.add_argument("--inserted", action="append", default=[],
                        help="ports that layout adds or rewires (scan), not compared; * is a wildcard")
    parser.add_argument("--max-fanout", type=int, default=8, help="the libraries' fan-out limit")
    parser.add_argument("--buffer", default="sg13g2_buf_2", help="buffer for new nets over the limit")
    parser.add_argument("--out", help="plan file")
    args = parser.parse_args()

    outputs, functions = read_directions(args.liberty)
    layout = Netlist(args.layout)
    patched = Netlist(args.patched)
    l_val = Values(layout, outputs, functions)
    p_val = Values(patched, outputs, functions)
    new_leaves = {name for name, (master, _) in patched.cells.items()
                  if p_val.is_leaf_cell(master) and name not in layout.cells}
    new_leaves |= patched.inputs - layout.inputs
    changes = [c for c in changed_inputs(layout, patched, l_val, p_val, new_leaves)
               if not any(fnmatch.fnmatchcase(c[0], pattern) for pattern in args.inserted)]
    for name, pin, why in changes:
        print(f"changed {name} {pin or '-'} {why}")

    plan = Plan(layout, patched, l_val, p_val, new_leaves, args.prefix, args.max_fanout)
    registers = []
    for name, pin, why in changes:
        master, pins = patched.cells.get(name, (None, {}))
        if why == "new" and SEQUENTIAL.match(master or ""):
            sibling = find_sibling(patched, name, pins)
            registers.append(f"register {name} {master} {sibling} {plan.new_net(pins['Q'])}")
            plan.input(name, "D", pins["D"])
        elif why == "cone":
            plan.input(name, pin, pins[pin])
        else:
            raise ValueError(f"the plan cannot hold a change of kind '{why}' at {name}")

    dead, dead_nets, trimmed = released_cone(layout, l_val, changes, set(plan.reused()))
    buffers = plan.split_fanout(args.buffer, dead)
    print(f"fan-out: {buffers} buffers on nets over {args.max_fanout} loads")
    print(f"released cone left dead: {len(dead)} gates with {len(dead_nets)} nets; "
          f"{len(trimmed)} nets lose a load")

    masters = defaultdict(int)
    for name in plan.cells:
        masters[patched.cells[name][0]] += 1
    print(f"plan: {len(plan.cells)} gates, {len(registers)} registers, {len(plan.nets)} new nets: "
          + ", ".join(f"{m} {c}" for m, c in sorted(masters.items())))
    if args.mode == "diff":
        return 0
    with open(args.out, "w") as handle:
        handle.write(f"# ECO plan from {args.layout} to {args.patched}, written by scripts/eco_plan.py\n")
        handle.write("\n".join(registers + plan.lines) + "\n")
    return 0


import os

if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Plan of ECO 2, CTRL.vector_zero, on the spare cells of the routed top.

Synthesis folds the vector FIFO's four-way read multiplexer into the stream
output's beat multiplexer, so the FIFO head has no nets of its own in the
layout. What does exist are the four read selects, one for each FIFO entry,
each decoded once and then spread by a buffer tree over the 32 data terms
and the entry's last and sof terms. The ECO therefore ORs vector_zero into
each decoded select ahead of its tree, which turns off all 32 data terms of
that entry, and moves the last and sof terms to an ungated copy of the
select. The control bit is a spare flip-flop written under the same enable
as CTRL.vector_raw, and its read-back joins bit 4 of the register port's
read data register.

Every anchor is found by function on drawn values, never by a generated
name, and the planned netlist is compared with the synthesis of the patched
RTL at every register input and output port before the plan is written.

The plan has one item a line:

    use CELL                    a spare cell that the ECO connects
    net NAME                    a new net
    connect CELL PIN NET        a pin moved to another net
    # ...                       the cone, wire lengths and checks
"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from eco_plan import Netlist, Values, read_directions, SEQUENTIAL, TIE, PATTERNS  # noqa: E402

MASK = (1 << PATTERNS) - 1
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
PARTNER = {
    "sg13g2_a22oi": {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"},
    "sg13g2_a221oi": {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"},
    "sg13g2_a21oi": {"A1": "A2", "A2": "A1"},
    "sg13g2_a21o": {"A1": "A2", "A2": "A1"},
    "sg13g2_nand2": {"A": "B", "B": "A"},
    "sg13g2_nand2b": {"A_N": "B", "B": "A_N"},
    "sg13g2_and2": {"A": "B", "B": "A"},
}
SPARE = re.compile(r"spare_([a-z]+\d+)_(\w+)$")
ROLES = {
    "sg13g2_nand2_2": ["nand2_a", "nand2_b"],
    "sg13g2_nor2_2": ["nor2_a", "nor2_b"],
    "sg13g2_and2_2": ["and2_a", "and2_b"],
    "sg13g2_inv_2": ["inv_a", "inv_b"],
    "sg13g2_a21oi_1": ["a21oi"],
    "sg13g2_o21ai_1": ["o21ai"],
    "sg13g2_mux2_2": ["mux2"],
    "sg13g2_xor2_1": ["xor2"],
    "sg13g2_buf_4": ["buf"],
    "sg13g2_sdfrbpq_1": ["flop"],
    "sg13g2_antennanp": ["diode"],
}


def read_def_locations(path):
    """Centres of the placed instances in um, and the database units."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = {}
    places = {}
    components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    return places


def read_upper_wired(path, layers):
    """Nets of the DEF whose wiring reaches one of layers."""
    text = open(path).read()
    nets = text.split("\nNETS", 1)[1].split("END NETS", 1)[0]
    pattern = re.compile(r"\b(" + "|".join(layers) + r")\w*\b")
    found = set()
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets, re.M | re.S):
        if pattern.search(match.group(2)):
            found.add(match.group(1).replace("\\", ""))
    return found


class Design:
    def __init__(self, netlist, values, outputs, places):
        self.netlist = netlist
        self.values = values
        self.outputs = outputs
        self.places = places
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if pin not in ("VDD", "VSS") and not self.is_output(master, pin):
                    self.loads[net].append((name, pin))

    def is_output(self, master, pin):
        return pin.split("[")[0] in self.outputs.get(master, ())

    def driver(self, net):
        return self.values.driver.get(net)

    def registers(self, pattern):
        found = sorted(name for name, (master, _) in self.netlist.cells.items()
                       if re.fullmatch(pattern, name) and SEQUENTIAL.match(master))
        if not found:
            raise SystemExit(f"FAIL: no register matches {pattern}")
        return found

    def register(self, pattern):
        found = self.registers(pattern)
        if len(found) != 1:
            raise SystemExit(f"FAIL: {len(found)} registers match {pattern}")
        return found[0]

    def pin(self, cell, pin):
        return self.netlist.cells[cell][1][pin]

    def where(self, cell):
        if cell not in self.places:
            raise SystemExit(f"FAIL: {cell} is not placed in the DEF")
        return self.places[cell][:2]

    def root(self, net):
        """The first net ahead of the repeaters that drive net, and the parity of inverters between."""
        parity = 0
        while True:
            driver = self.driver(net)
            if driver is None:
                return net, parity
            cell, _ = driver
            master, pins = self.netlist.cells[cell]
            if not REPEATER.match(master):
                return net, parity
            if "_inv_" in master:
                parity ^= 1
            net = pins["A"]

    def tree(self, net, parity=0):
        """Every load behind the repeaters of net, with the parity of inverters on the way."""
        found = []
        for cell, pin in self.loads.get(net, []):
            master, pins = self.netlist.cells[cell]
            if REPEATER.match(master) and not master.startswith("sg13g2_dlygate"):
                out = pins["Y"] if "Y" in pins else pins["X"]
                found.extend(self.tree(out, parity ^ ("_inv_" in master)))
            else:
                found.append((cell, pin, net, parity))
        return found

    def cone(self, net, depth):
        """Nets of the fan-in cone of net, up to depth gates."""
        nets = [net]
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                driver = self.driver(current)
                if driver is None:
                    continue
                master, pins = self.netlist.cells[driver[0]]
                if self.values.is_leaf_cell(master):
                    continue
                for pin, source in pins.items():
                    if pin not in ("VDD", "VSS") and not self.is_output(master, pin) and source not in nets:
                        nets.append(source)
                        following.append(source)
            frontier = following
        return nets


def fifo_selects(design, fifo_pattern):
    """The decoded read selects of the FIFO's entries, each with its data pins."""
    fifo_q = {}
    for name, (master, pins) in design.netlist.cells.items():
        match = re.fullmatch(fifo_pattern, name)
        if match and SEQUENTIAL.match(master):
            fifo_q[pins["Q"]] = (int(match.group(1)), int(match.group(2)))
    if len(fifo_q) != 128:
        raise SystemExit(f"FAIL: {len(fifo_q)} FIFO data registers, not 128")
    fifo_cells = {design.driver(q)[0] for q in fifo_q}

    def writes_fifo(net, depth=3):
        for cell, pin in design.loads.get(net, []):
            if cell in fifo_cells and pin == "D":
                return True
            master, pins = design.netlist.cells[cell]
            if depth and not design.values.is_leaf_cell(master):
                if any(writes_fifo(out, depth - 1) for p, out in pins.items() if design.is_output(master, p)):
                    return True
        return False

    roots = defaultdict(set)
    data_pins = set()
    for q, (entry, bit) in fifo_q.items():
        for cell, pin, _, _ in design.tree(q):
            master, pins = design.netlist.cells[cell]
            if design.values.is_leaf_cell(master):
                continue
            out = [net for p, net in pins.items() if design.is_output(master, p)][0]
            if writes_fifo(out):
                continue
            partner = PARTNER.get(re.sub(r"_\d+$", "", master), {}).get(pin)
            if partner is None:
                raise SystemExit(f"FAIL: FIFO read gate {cell} ({master}) pin {pin} has no known select partner")
            select = pins[partner]
            root, parity = design.root(select)
            roots[root].add((entry, bit, parity))
            data_pins.add((cell, partner))
    return roots, data_pins


def find_write_enable(design, register, data_registers):
    """The enable of register's hold multiplexer: D = enable ? data : Q.
    Synthesis may have cloned the data register, and any copy serves."""
    values = design.values
    d = values.of(design.pin(register, "D"))
    q = values.of(design.pin(register, "Q"))
    for data_register in data_registers:
        data = values.of(design.pin(data_register, "Q"))
        for net in design.cone(design.pin(register, "D"), 4):
            enable = values.of(net)
            if d == (enable & data) | (~enable & q & MASK) and 0 < enable < MASK:
                return net
    raise SystemExit(f"FAIL: no write enable found for {register}")


class Aliased(Values):
    """Values in which the spare flip-flop reads as the patched RTL's register."""

    def __init__(self, netlist, outputs, functions, aliases):
        self.aliases = aliases
        super().__init__(netlist, outputs, functions)

    def leaf(self, net):
        found = super().leaf(net)
        if found is not None and found[0] == "reg" and found[1] in self.aliases:
            return ("reg", self.aliases[found[1]], found[2])
        return found


def find_read_condition(design, rdata_register, near, raw):
    """The nets that gate CTRL.vector_raw into bit 2 of the read data, as
    (decode, capture): bit 4 takes vector_zero in the same way. Drawn values
    seldom reach a CTRL read, so the equivalence of the ECO's netlist with
    the patched synthesis proves this term."""
    cone = set(design.cone(design.pin(near, "D"), 8))
    gates = {design.driver(net)[0] for net in cone if design.driver(net)}
    found = []
    for cell, pin, _, _ in design.tree(design.pin(raw, "Q")):
        if cell in gates:
            found.append((cell, pin))
    if len(found) != 1:
        raise SystemExit(f"FAIL: CTRL.vector_raw enters bit 2 of the read data at {len(found)} gates")
    condition = []
    cell, pin = found[0]
    for _ in range(2):
        master, pins = design.netlist.cells[cell]
        partner = PARTNER.get(re.sub(r"_\d+$", "", master), {}).get(pin)
        if partner is None:
            break
        condition.append(pins[partner])
        out = [net for p, net in pins.items() if design.is_output(master, p)][0]
        following = [(c, p) for c, p, _, _ in design.tree(out) if c in gates]
        if len(following) != 1:
            break
        cell, pin = following[0]
    if not condition:
        raise SystemExit("FAIL: no decode found beside CTRL.vector_raw in bit 2 of the read data")
    return condition


class Spares:
    """Free spare cells by master, nearest first."""

    def __init__(self, design, sites, avoid):
        self.design = design
        self.free = defaultdict(list)
        self.avoid = avoid
        for name, (master, pins) in design.netlist.cells.items():
            match = SPARE.match(name)
            if match and any(match.group(1).startswith(site) for site in sites) and name not in avoid:
                self.free[master].append(name)

    def take(self, master, x, y):
        if not self.free[master]:
            raise SystemExit(f"FAIL: no free spare {master}")
        best = min(self.free[master], key=lambda name: abs(self.design.where(name)[0] - x) + abs(self.design.where(name)[1] - y))
        self.free[master].remove(best)
        return best


def write_plan(args, base, patched, outputs, functions, roots, data_pins, enable, wdata4, rdata4, raw, say, lines):
    layout = base.netlist
    patched_values = Values(patched, outputs, functions)
    patched_register = [name for name in patched.cells if re.fullmatch(r"u_reg_file\.vector_zero\S*", name)]
    if len(patched_register) != 1:
        raise SystemExit(f"FAIL: {len(patched_register)} vector_zero registers in the patched synthesis")
    patched_register = patched_register[0]
    vector_zero = patched_values.of(patched.cells[patched_register][1]["Q"])
    condition = find_read_condition(base, rdata4, rdata4.replace("[4]", "[2]"), raw)
    say(f"read condition of bit 4: {' and '.join(condition)}")

    # Nets on the frozen layers
    # Every net that gains or loses a pin is routed again from scratch, and
    # would lose its wiring on the frozen layers. A net that only gains a
    # load is swapped for a net of the same function (by drawn values, which
    # the equivalence check proves) that the base wired below them, the
    # nearest to the new load. Where there is none, the net keeps its wiring
    # and the new load is tapped onto it.
    upper = read_upper_wired(args.def_file, args.frozen_layers)
    index = {}
    taps = set()

    def held(net, cell):
        if net not in upper:
            return net
        if not index:
            names = {n for _, pins in layout.cells.values() for n in pins.values()}
            for name in names:
                if name in base.values.driver and not name.startswith("spare_"):
                    index.setdefault(base.values.of(name), []).append(name)
        options = [n for n in index.get(base.values.of(net), []) if n not in upper and n != net]
        if not options:
            say(f"{net} is wired on the frozen layers and has no copy below them, so its new load is tapped onto its wiring")
            taps.add(net)
            return net
        x, y = base.where(cell)

        def distance(name):
            driver = base.driver(name)[0]
            if driver not in base.places:
                return float("inf")
            dx, dy = base.where(driver)
            return abs(dx - x) + abs(dy - y)

        best = min(options, key=distance)
        say(f"{net} is wired on the frozen layers, so {best}, of the same function, takes its new load")
        return best

    condition = [held(net, rdata4) for net in condition]
    enable = held(enable, rdata4)
    wdata4 = [name for name in wdata4 if base.pin(name, "Q") not in upper] or wdata4

    # Spares by site
    # The control and the gates take spares at the FIFO and stream sites,
    # the read-back at the register file, and buffers anywhere.
    avoid = set()
    if args.avoid and os.path.exists(args.avoid):
        avoid = {line.split()[0] for line in open(args.avoid) if line.strip() and not line.startswith("#")}
    for name in sorted(avoid):
        say(f"avoided: {name}")
    # Spares whose tie nets or scan output the base wired on the frozen
    # layers would need those nets routed again, so they are left out.
    for name, (master, pins) in layout.cells.items():
        if SPARE.match(name) and any(net in upper for pin, net in pins.items() if pin not in ("SCD", "CLK", "RESET_B", "SCE")):
            avoid.add(name)
    spares = Spares(base, ["fifo", "stream", "log", "residual", "regs", "route", "logic"], avoid)
    edits = []           # (cell, pin, net)
    new_nets = []
    used = []

    def centre(cells):
        points = [base.where(cell) for cell in cells]
        return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)

    def take(master, cells, role):
        x, y = centre(cells)
        name = spares.take(master, x, y)
        used.append((name, role))
        return name

    def new_net(name):
        new_nets.append(name)
        return name

    root_cells = [base.driver(root)[0] for root in roots]
    control_at = root_cells
    flop = take("sg13g2_sdfrbpq_1", control_at, "CTRL.vector_zero register")
    flop_q = base.pin(flop, "Q")
    write_mux = take("sg13g2_mux2_2", [flop], "write multiplexer")
    inverter = take("sg13g2_inv_2", [flop], "vector_zero inverted")
    vector_zero_n = new_net("eco_vector_zero_n")
    edits += [(write_mux, "A0", flop_q), (write_mux, "X", new_net("eco_vector_zero_d")), (flop, "D", "eco_vector_zero_d"),
              (inverter, "A", flop_q), (inverter, "Y", vector_zero_n)]
    long_nets = [(write_mux, "S", enable), (write_mux, "A1", base.pin(wdata4[0], "Q"))]

    # Gated selects
    moved_other = 0
    for index, root in enumerate(sorted(roots)):
        driver = base.driver(root)[0]
        select = take("sg13g2_inv_2", [driver], f"select {index}, ungated")
        gate = take("sg13g2_nand2_2", [driver], f"select {index} or vector_zero")
        select_net = new_net(f"eco_vector_zero_select_{index}")
        gated_net = new_net(f"eco_vector_zero_gated_{index}")
        edits += [(select, "A", root), (select, "Y", select_net), (gate, "A", select_net), (gate, "B", vector_zero_n),
                  (gate, "Y", gated_net)]
        others = [(cell, pin, net, parity) for cell, pin, net, parity in base.tree(root) if (cell, pin) not in data_pins]
        stay = set()
        for cell, pin, net, parity in others:
            if parity:
                edits.append((cell, pin, select_net))
            elif net != root:
                edits.append((cell, pin, root))
            else:
                stay.add((cell, pin))
            moved_other += 1
            say(f"select {index}: {cell}/{pin} ({layout.cells[cell][0]}) keeps the ungated select")
        for cell, pin in base.loads[root]:
            if (cell, pin) not in stay:
                edits.append((cell, pin, gated_net))

    # Read-back
    rdata_d = base.pin(rdata4, "D")
    if len(condition) == 2:
        both = take("sg13g2_and2_2", [rdata4], "vector_zero and read condition")
        term = new_net("eco_vector_zero_read_term")
        edits.append((both, "X", term))
        long_nets += [(both, "A", flop_q), (both, "B", condition[0])]
        first, second = term, condition[1]
    else:
        first, second = None, condition[0]
    merge = take("sg13g2_a21oi_1", [rdata4], "read data bit 4, inverted")
    restore = take("sg13g2_inv_2", [rdata4], "read data bit 4")
    merged = new_net("eco_vector_zero_read_n")
    read_d = new_net("eco_vector_zero_read_d")
    edits += [(merge, "B1", rdata_d), (merge, "Y", merged), (restore, "A", merged),
              (restore, "Y", read_d), (rdata4, "D", read_d)]
    long_nets.append((merge, "A2", second))
    if first is None:
        long_nets.append((merge, "A1", flop_q))
    else:
        edits.append((merge, "A1", first))

    # New loads on released nets
    # A new load far from a released net's driver would hang a long wire on
    # a gate sized for its old loads (a nor3_1 on the read path missed setup
    # so). Such a load takes a spare buffer next to the driver, or failing
    # that, next to the nearest existing pin of the net.
    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    for cell, pin, net in long_nets:
        sink = base.where(cell)
        driver = base.where(base.driver(net)[0])
        reach = distance(driver, sink)
        if reach <= args.stub_length:
            edits.append((cell, pin, net))
            continue
        candidates = spares.free["sg13g2_buf_4"]
        near_driver = min(candidates, key=lambda c: distance(base.where(c), driver)) if candidates else None
        if near_driver and distance(base.where(near_driver), driver) <= min(args.buffer_reach, reach / 2):
            anchor = base.driver(net)[0]
        else:
            pins = [c for c, _ in base.loads[net]] + [base.driver(net)[0]]
            anchor = min(pins, key=lambda c: distance(base.where(c), sink))
            if distance(base.where(anchor), sink) <= args.buffer_length:
                edits.append((cell, pin, net))
                continue
        buffer = take("sg13g2_buf_4", [anchor], f"buffer of {net} towards {cell}")
        branch = new_net(f"eco_vector_zero_branch_{len(new_nets)}")
        edits += [(buffer, "A", net), (buffer, "X", branch), (cell, pin, branch)]

    # Diodes
    # A spare input has little gate area, so a long new wire on it breaks
    # the antenna ratio before the upper metal joins its driver. Every new
    # net that spans more than --diode-span, and every tapped branch, gets
    # the spare diode nearest to its farthest spare load. The router's own
    # cure would add a diode cell, which a metal-only change may not.
    def span(cells):
        points = [base.where(cell) for cell in cells if cell in base.places]
        if len(points) < 2:
            return 0.0
        return max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)

    for net in new_nets + sorted(taps):
        cells = [cell for cell, _, name in edits if name == net]
        loads = [cell for cell, pin, name in edits if name == net and cell.startswith("spare_")
                 and not base.is_output(layout.cells[cell][0], pin)]
        if net in taps:
            cells += [cell for cell, _ in base.loads[net]] + [base.driver(net)[0]]
        if not loads or (net not in taps and span(cells) <= args.diode_span):
            continue
        driver_cells = [cell for cell, pin, name in edits if name == net and base.is_output(layout.cells[cell][0], pin)]
        origin = base.where((driver_cells or [base.driver(net)[0]])[0])
        far = max(loads, key=lambda cell: abs(base.where(cell)[0] - origin[0]) + abs(base.where(cell)[1] - origin[1]))
        diode = take("sg13g2_antennanp", [far], f"diode of {net}")
        edits.append((diode, "A", net))

    moved_from = {base.pin(cell, pin) for cell, pin, _ in edits if pin in layout.cells[cell][1]}
    frozen = sorted(net for net in moved_from if net in upper)
    if frozen:
        raise SystemExit(f"FAIL: nets that lose a pin are wired on the frozen layers: {' '.join(frozen)}")
    gained = sorted(net for _, _, net in edits if net in upper and net not in taps)
    if gained:
        raise SystemExit(f"FAIL: nets that gain a pin are wired on the frozen layers: {' '.join(gained)}")
    apply_and_check(args, base, patched, outputs, functions, edits, new_nets, used, flop, patched_register, say, lines, taps)


def apply_and_check(args, base, patched, outputs, functions, edits, new_nets, used, flop, patched_register, say, lines, taps):
    import copy
    layout = base.netlist
    eco = copy.copy(layout)
    eco.cells = {name: (master, dict(pins)) for name, (master, pins) in layout.cells.items()}
    touched = set(new_nets)
    for cell, pin, net in edits:
        master, pins = eco.cells[cell]
        if pin in pins:
            touched.add(pins[pin])
        pins[pin] = net
        touched.add(net)
    for name, _ in used:
        for pin, net in eco.cells[name][1].items():
            if re.match(r"spare_\w+_tie_[a-d]_out$", net) and pin != "RESET_B":
                raise SystemExit(f"FAIL: {name}/{pin} is still on a tie net")

    # Function against the patched synthesis
    eco_values = Aliased(eco, outputs, functions, {flop: patched_register})
    patched_values = Values(patched, outputs, functions)
    compared = 0
    differ = []
    for name, (master, pins) in sorted(patched.cells.items()):
        if not patched_values.is_leaf_cell(master) or TIE.match(master):
            continue
        counterpart = flop if name == patched_register else name
        if counterpart not in eco.cells:
            differ.append(f"{name} is missing")
            continue
        eco_pins = eco.cells[counterpart][1]
        for pin, net in pins.items():
            if pin in ("CLK", "VDD", "VSS") or not patched_values.is_gate_input(master, pin) or pin not in eco_pins:
                continue
            compared += 1
            if eco_values.of(eco_pins[pin]) != patched_values.of(net):
                differ.append(f"{counterpart}/{pin}")
    for port in sorted(patched.outputs):
        if port.startswith("scan_out"):
            continue
        compared += 1
        if eco_values.of(port) != patched_values.of(port):
            differ.append(port)
    say(f"drawn values: {compared} register, macro and port inputs compared with the patched synthesis, {len(differ)} differ")
    for item in differ[:20]:
        say(f"  differs: {item}")
    if differ:
        raise SystemExit("FAIL: the planned netlist differs from the patched synthesis")

    # Fan-out and wire lengths
    loads = defaultdict(list)
    drivers = {}
    for name, (master, pins) in eco.cells.items():
        for pin, net in pins.items():
            if pin in ("VDD", "VSS"):
                continue
            if pin.split("[")[0] in outputs.get(master, ()):
                drivers[net] = name
            else:
                loads[net].append(name)
    failed = False
    say("net                                      pins  fan-out  span (um)")
    for net in sorted(touched):
        cells = loads[net] + ([drivers[net]] if net in drivers else [])
        points = [base.where(cell) for cell in cells if cell in base.places]
        span = (max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)) if points else 0.0
        say(f"{net:40s} {len(cells):4d} {len(loads[net]):8d} {span:10.1f}")
        if len(loads[net]) > args.max_fanout and not TIE.match(eco.cells.get(drivers.get(net, ""), ("",))[0]):
            say(f"  over the fan-out limit of {args.max_fanout}")
            failed = True
    if failed:
        raise SystemExit("FAIL: a net is over the fan-out limit")

    say(f"{len(used)} spare cells, {len(new_nets)} new nets, {len(edits)} pin connections, {len(touched)} nets to route")
    for name, role in used:
        x, y = base.where(name)
        say(f"use {name:28s} {layout.cells[name][0]:18s} ({x:7.1f}, {y:7.1f})  {role}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for name, _ in used:
            handle.write(f"use {name}\n")
        for net in new_nets:
            handle.write(f"net {net}\n")
        for cell, pin, net in edits:
            handle.write(f"connect {cell} {pin} {net}\n")
        for net in sorted(touched - taps):
            handle.write(f"route {net}\n")
        for net in sorted(taps):
            pins = " ".join(f"{cell} {pin}" for cell, pin, name in edits if name == net)
            handle.write(f"tap {net} {pins}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--layout", required=True, help="netlist of the routed base")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed base")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--buffer-length", type=float, default=250.0,
                        help="a new connection longer than this (um) from its driver gets a spare buffer")
    parser.add_argument("--frozen-layers", nargs="+", default=["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"],
                        help="layers that the ECO may not change, so no net wired on them may be routed again")
    parser.add_argument("--stub-length", type=float, default=40.0,
                        help="a new load on a released net within this (um) of its driver connects directly")
    parser.add_argument("--buffer-reach", type=float, default=90.0,
                        help="farthest (um) that a spare buffer may stand from the driver whose net it taps")
    parser.add_argument("--diode-span", type=float, default=150.0,
                        help="a new net longer than this (um) on a spare input gets a spare diode")
    parser.add_argument("--avoid", help="spare cells not to use, one a line: the route found their pins shut in")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs, functions = read_directions(args.liberty)
    layout = Netlist(args.layout)
    patched = Netlist(args.patched)
    places = read_def_locations(args.def_file)
    base = Design(layout, Values(layout, outputs, functions), outputs, places)
    lines = []

    def say(text):
        print(text)
        lines.append("# " + text)

    # Anchors
    roots, data_pins = fifo_selects(base, r"u_vector_smooth\.fifo_data\[(\d)\]\[(\d+)\]\S*")
    if len(roots) != 4:
        raise SystemExit(f"FAIL: {len(roots)} FIFO read selects, not 4")
    for root, terms in sorted(roots.items()):
        entries = {entry for entry, _, _ in terms}
        bits = {bit for _, bit, _ in terms}
        parities = {parity for _, _, parity in terms}
        if len(entries) != 1 or len(bits) != 32 or len(parities) != 1:
            raise SystemExit(f"FAIL: select {root} serves entries {sorted(entries)}, {len(bits)} bits, parities {sorted(parities)}")
        say(f"select of FIFO entry {entries.pop()}: net {root}, 32 data bits, {'inverted' if parities.pop() else 'true'} at the terms")

    raw = base.register(r"u_reg_file\.vector_raw\S*")
    wdata2 = base.registers(r"u_reg_file\.command_wdata\[2\]\S*")
    wdata4 = base.registers(r"u_reg_file\.command_wdata\[4\]\S*")
    enable = find_write_enable(base, raw, wdata2)
    say(f"write enable of CTRL.vector_raw: net {enable}")
    rdata4 = base.register(r"u_reg_file\.link_rdata\[4\]\S*")
    say(f"read data register of bit 4: {rdata4}")

    write_plan(args, base, patched, outputs, functions, roots, data_pins, enable, wdata4, rdata4, raw, say, lines)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Power of one sign-off run by class, unit and cell kind, with clock counts."""

import argparse
import collections
import csv
import json
import re
import sys

CLASSES = ["clock", "sequential", "combinational", "macro", "internal", "switching", "leakage"]

# Cell kinds by master name
FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp")
SRAM = re.compile(r"^RM_IHPSG13_")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
PASSIVE = re.compile(r"^sg13g2_(antennanp|fill|decap|tiehi|tielo)")

# Instance names that the layout scripts give
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clock_)")
HOLD_NAME = re.compile(r"^hold\d")
REPAIR_NAME = re.compile(r"^(rebuffer|split|remap|wire|fanout|max_cap|max_length|load_slew|gate_slew)\d*")
PORT_NAME = re.compile(r"^(input|output)\d")


KINDS = ["flip-flop", "clock gate", "clock buffer", "logic", "repair buffer", "hold buffer", "spare",
         "antenna, tie, fill", "sram", "tile"]
SHORT = dict(zip(KINDS, ["flop", "cgate", "ckbuf", "logic", "repair", "hold", "spare", "other", "sram", "tile"]))


def kind_of(instance, cell):
    if SRAM.match(cell):
        return "sram"
    if cell == "des_tile":
        return "tile"
    if GATE.match(cell):
        return "clock gate"
    if instance.startswith("spare_"):
        return "spare"
    if FLOP.match(cell):
        return "flip-flop"
    if CLOCK_NAME.match(instance):
        return "clock buffer"
    if HOLD_NAME.match(instance):
        return "hold buffer"
    if PASSIVE.match(cell):
        return "antenna, tie, fill"
    if BUFFER.match(cell) and (REPAIR_NAME.match(instance) or PORT_NAME.match(instance)):
        return "repair buffer"
    return "logic"


def unit_of(instance, kind, depth, named):
    for pattern, name in named:
        if pattern.search(instance):
            return name
    if kind in ("clock buffer", "hold buffer", "repair buffer", "spare"):
        return "(" + kind + "s)"
    if kind == "antenna, tie, fill":
        return "(antenna, tie, fill)"
    parts = instance.split(".")[:-1]
    if parts and parts[0].startswith(("u_", "g_")):
        return ".".join(re.sub(r"\[\d+\]", "[]", part) for part in parts[:depth])
    return "(glue)"


# Clock source of each flip-flop, traced through the final netlist
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def clock_sources(netlist, ports):
    cells = {}
    pins_of = {}
    drivers = {}
    for statement in open(netlist).read().split(";"):
        match = INSTANCE.match(statement.replace("\n", " "))
        if not match or match.group(1) in ("module", "wire", "input", "output", "assign", "inout"):
            continue
        name = match.group(2).strip().lstrip("\\")
        cells[name] = match.group(1)
        pins = dict((pin, net.strip().lstrip("\\")) for pin, net in PIN.findall(statement))
        pins_of[name] = pins
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    result = {}
    for name, cell in cells.items():
        if not FLOP.match(cell):
            continue
        net = pins_of[name].get("CLK")
        source = "?"
        for _ in range(64):
            if net in ports:
                source = net
                break
            driver = drivers.get(net)
            if driver is None:
                break
            if GATE.match(cells[driver]):
                source = "gated"
                break
            if not BUFFER.match(cells[driver]):
                break
            net = pins_of[driver].get("A")
        result[name] = source
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the same run")
    parser.add_argument("--netlist", help="final netlist, to trace each flip-flop's clock")
    parser.add_argument("--clocks", default="clk,s_axil_aclk")
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--title", default="")
    parser.add_argument("--unit", action="append", default=[], metavar="REGEX=NAME",
                        help="instances that match REGEX count under NAME; the first match wins")
    parser.add_argument("--activity", help="activity of the same run, to count SRAM accesses")
    parser.add_argument("--period", type=float, help="clock period of the run, ns")
    parser.add_argument("--block-cycles", type=float, help="bench_block_cycles of the run")
    parser.add_argument("--liberty", action="append", default=[], help="typical Liberty of an SRAM")
    arguments = parser.parse_args()

    named = []
    for entry in arguments.unit:
        pattern, _, name = entry.rpartition("=")
        if not pattern:
            sys.exit("power_breakdown: --unit needs REGEX=NAME, not " + entry)
        named.append((re.compile(pattern), name))
    figures = json.load(open(arguments.report))["figures"]
    missing = [name for name in ["power_mw"] + [c + "_power_mw" for c in CLASSES] if name not in figures]
    if missing:
        sys.exit("power_breakdown: report lacks " + ", ".join(missing))

    by_unit = collections.defaultdict(lambda: collections.Counter())
    counts = collections.Counter()
    power_by_kind = collections.Counter()
    total = 0.0
    rows = 0
    with open(arguments.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows += 1
            try:
                watts = float(row["total_w"])
            except (KeyError, ValueError):
                sys.exit("power_breakdown: unparsed row {}".format(row))
            kind = kind_of(row["instance"], row["cell"])
            by_unit[unit_of(row["instance"], kind, arguments.depth, named)][kind] += watts * 1e3
            counts[kind] += 1
            power_by_kind[kind] += watts * 1e3
            total += watts * 1e3
    if not rows:
        sys.exit("power_breakdown: no instances")

    own = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    print(arguments.title)
    print()
    print("Class                      mW")
    print("power_mw            {:10.2f}".format(figures["power_mw"]))
    for name in CLASSES:
        print("{:19s} {:10.2f}".format(name + "_power_mw", figures[name + "_power_mw"]))
    print("instances.tsv sum   {:10.2f}  (own cells and SRAMs; the report's own {:.2f})".format(total, own))
    blocks = figures["power_mw"] - own
    if blocks > 0.01:
        print("hardened blocks     {:10.2f}  (power_mw less the own cells)".format(blocks))
    print()
    kinds = [kind for kind in KINDS if counts[kind]]
    print("Unit, mW by cell kind")
    print("{:28s}".format("") + "".join("{:>9s}".format(SHORT[kind]) for kind in kinds) + "{:>9s}".format("total"))
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        values = by_unit[unit]
        if abs(sum(values.values())) < 0.0005:
            continue
        print("{:28s}".format(unit) + "".join("{:9.3f}".format(values[kind]) for kind in kinds)
              + "{:9.3f}".format(sum(values.values())))
    print("{:28s}".format("all, mW") + "".join("{:9.3f}".format(power_by_kind[kind]) for kind in kinds)
          + "{:9.3f}".format(total))
    print("{:28s}".format("all, cells") + "".join("{:9d}".format(counts[kind]) for kind in kinds))
    print("Columns: " + ", ".join("{} {}".format(SHORT[kind], kind) for kind in kinds) + ".")

    if arguments.activity:
        if not arguments.period or not arguments.block_cycles:
            sys.exit("power_breakdown: --activity needs --period and --block-cycles")
        cells = {}
        with open(arguments.instances) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                if SRAM.match(row["cell"]):
                    cells[row["instance"]] = row["cell"]
        change = sram_accesses(arguments.activity, arguments.period, arguments.block_cycles, figures["workload_ns"],
                               arguments.liberty, cells)
        if arguments.liberty:
            print("power_mw with the SRAM clock edges' states correlated: {:.2f} (estimate)".format(
                figures["power_mw"] + change))

    if arguments.netlist:
        sources = clock_sources(arguments.netlist, set(arguments.clocks.split(",")))
        tally = collections.Counter(sources.values())
        print()
        print("Flip-flops by clock: " + ", ".join("{} {}".format(key, tally[key]) for key in sorted(tally)))
        if tally.get("?"):
            sys.exit("power_breakdown: {} flip-flops with an untraced clock".format(tally["?"]))


def clock_states(liberty_file):
    """Energy on each rising clock edge of an SRAM, in pJ, by the state of A_MEN, A_WEN, A_REN."""
    text = open(liberty_file).read()
    start = re.search(r"pin\s*\(\s*A_CLK\s*\)", text)
    if not start:
        sys.exit("power_breakdown: no pin A_CLK in " + liberty_file)
    found = re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(\s*([\d.]+)\s*\)',
                       text[start.end():start.end() + 20000])
    states = {}
    for when, energy in found:
        terms = when.replace(" ", "").split("&")
        names = sorted(term.lstrip("!") for term in terms)
        if names == ["A_MEN", "A_REN", "A_WEN"]:
            states[tuple(not term.startswith("!") for term in sorted(terms, key=lambda t: t.lstrip("!")))] = float(energy)
    if len(states) != 8:
        sys.exit("power_breakdown: {} clock states of A_MEN, A_REN, A_WEN in {}, not 8".format(len(states), liberty_file))
    return states


def sram_accesses(activity, period, block_cycles, workload_ns, liberties, cells):
    duty = {}
    line = re.compile(r'^set "::so::activity\((\S+)\.(A_MEN|A_WEN|A_REN)\)" \{(\S+) (\S+)\}')
    for text in open(activity):
        match = line.match(text)
        if match:
            duty[(match.group(1), match.group(2))] = float(match.group(4))
    cycles = workload_ns / period
    blocks = cycles / block_cycles
    macros = sorted(set(name for name, _ in duty))
    if not macros:
        sys.exit("power_breakdown: no SRAM pins in " + activity)
    energies = {}
    for liberty in liberties:
        match = re.search(r"(RM_IHPSG13_\w+?)_(typ|slow|fast)_", liberty)
        if not match:
            sys.exit("power_breakdown: no SRAM name in " + liberty)
        energies[match.group(1)] = clock_states(liberty)
    print()
    print("SRAM accesses over {:.0f} cycles ({:.1f} blocks of {:.1f} cycles)".format(cycles, blocks, block_cycles))
    print("{:24s}{:>10s}{:>10s}{:>14s}{:>14s}".format("SRAM", "selected", "writes", "reads a block", "writes a block"))
    for name in macros:
        selected = duty.get((name, "A_MEN"))
        writes = duty.get((name, "A_WEN"))
        if selected is None or writes is None:
            sys.exit("power_breakdown: {} lacks A_MEN or A_WEN activity".format(name))
        print("{:24s}{:10.4f}{:10.4f}{:14.1f}{:14.1f}".format(
            name, selected, writes, (selected - writes) * cycles / blocks, writes * cycles / blocks))
    if not liberties:
        return 0.0

    # The power check prices each clock edge by the states of A_MEN, A_WEN
    # and A_REN, taken as independent pins. A write comes only with a
    # select, and A_REN is either the inverse of A_WEN or the select without
    # A_WEN, so the states follow from the duties alone.
    print()
    print("SRAM clock edges, mW: states from independent pin duties (as the power check takes them)")
    print("against states that follow the wrappers' logic")
    print("{:24s}{:>14s}{:>14s}{:>10s}".format("SRAM", "independent", "correlated", "change"))
    total = 0.0
    for name in macros:
        cell = cells.get(name)
        if cell not in energies:
            sys.exit("power_breakdown: no Liberty given for {} ({})".format(name, cell))
        states = energies[cell]
        selected, writes, reads_enabled = (duty[(name, pin)] for pin in ("A_MEN", "A_WEN", "A_REN"))
        independent = 0.0
        for (men, ren, wen), energy in states.items():
            independent += energy * (selected if men else 1 - selected) * (writes if wen else 1 - writes) \
                * (reads_enabled if ren else 1 - reads_enabled)
        if abs(reads_enabled - (1 - writes)) < 1e-4:
            idle_read = True
        elif abs(reads_enabled - (selected - writes)) < 1e-4:
            idle_read = False
        else:
            sys.exit("power_breakdown: {}: A_REN duty {} is neither 1 - A_WEN nor A_MEN - A_WEN".format(name, reads_enabled))
        correlated = states[(True, True, False)] * (selected - writes) + states[(True, False, True)] * writes \
            + states[(False, idle_read, False)] * (1 - selected)
        independent /= period
        correlated /= period
        total += correlated - independent
        print("{:24s}{:14.3f}{:14.3f}{:+10.3f}".format(name, independent, correlated, correlated - independent))
    print("{:24s}{:14s}{:14s}{:+10.3f}".format("all", "", "", total))
    return total


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Splice the routed nets of a metal-only ECO into its patched DEF."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

WIRING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
WIRED = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    print(f"eco_splice: FAILED: {message}", file=sys.stderr)
    sys.exit(1)


def shorten(names, count=10):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return " ".join(names[:count]) + more


# Technology LEF
def read_tech(path):
    layers = []
    via_layers = {}
    block = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        # The kit's LEF writes some keywords in mixed case (Via).
        words[0] = words[0].upper()
        if block is None:
            if words[0] == "LAYER" and len(words) > 1:
                block = ("LAYER", words[1])
                layers.append([words[1], None])
            elif words[0] in ("VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                block = (words[0], words[1])
                if words[0] == "VIA":
                    via_layers[words[1]] = []
            elif words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                block = (words[0], words[0])
            continue
        kind, name = block
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            block = None
        elif kind == "LAYER" and words[0] == "TYPE":
            layers[-1][1] = words[1]
        elif kind == "VIA" and words[0] == "LAYER":
            via_layers[name].append(words[1])
    return layers, via_layers


# DEF sections
class Def:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        units = self.find("UNITS DISTANCE MICRONS")
        self.units = int(self.lines[units].split()[3])
        self.nets_start = self.find("NETS ")
        self.nets_end = self.find("END NETS")
        self.nets = {}
        self.order = []
        block = None
        for number in range(self.nets_start + 1, self.nets_end):
            line = self.lines[number]
            if block is None:
                words = line.split()
                if len(words) < 2 or words[0] != "-":
                    fail(f"{path}:{number + 1}: expected a net, found: {line.strip()}")
                block = [line]
                name = words[1].replace("\\", "")
            else:
                block.append(line)
            if line.rstrip().endswith(";"):
                if name in self.nets:
                    fail(f"{path}: net {name} is listed twice")
                self.nets[name] = "\n".join(block)
                self.order.append(name)
                block = None
        self.vias = {}
        self.vias_start = self.find("VIAS ", required=False)
        self.vias_end = None
        if self.vias_start is not None:
            self.vias_end = self.find("END VIAS")
            text = "\n".join(self.lines[self.vias_start + 1:self.vias_end])
            for item in text.split(";"):
                words = item.split()
                if len(words) >= 2 and words[0] == "-":
                    self.vias[words[1]] = " ".join(words[1:])

    def find(self, prefix, required=True):
        for number, line in enumerate(self.lines):
            if line.startswith(prefix):
                return number
        if required:
            fail(f"{self.path} has no {prefix.strip()} section")
        return None


def via_definition_layers(text):
    words = text.split()
    if "LAYERS" in words:
        position = words.index("LAYERS")
        return words[position + 1:position + 4]
    return [words[i + 1] for i, word in enumerate(words) if word in ("RECT", "POLYGON")]


# Net text
def connections(text):
    words = text.split()
    terms = []
    position = 2
    while position < len(words) and words[position] == "(":
        end = words.index(")", position)
        terms.append(tuple(words[position + 1:end]))
        position = end + 1
    return Counter(terms)


def wiring(text, via_layers, kind):
    words = text.replace(";", " ; ").split()
    segments = []
    vias = []
    patches = []
    starts = [i for i in range(len(words) - 1) if words[i] == "+" and words[i + 1] in WIRING_STARTS]
    if not starts:
        return segments, vias, patches
    position = starts[0] + 2
    layer = None
    point = None
    expect_layer = True
    while position < len(words):
        word = words[position]
        if word == ";" or (word == "+" and words[position + 1] not in WIRING_STARTS):
            break
        if word == "+":
            position += 2
            expect_layer = True
            continue
        if expect_layer:
            layer = word
            point = None
            expect_layer = False
            position += 1
        elif word == "NEW":
            expect_layer = True
            position += 1
        elif word == "TAPER" or word in ORIENTATIONS:
            position += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
        elif word == "VIRTUAL":
            end = words.index(")", position)
            point = resolve(words[position + 2:end], point)
            position = end + 1
        elif word == "RECT":
            patches.append(layer)
            position = words.index(")", position) + 1
        elif word == "(":
            end = words.index(")", position)
            new_point = resolve(words[position + 1:end], point)
            if point is not None:
                segments.append((layer, abs(new_point[0] - point[0]) + abs(new_point[1] - point[1])))
            point = new_point
            position = end + 1
        else:
            vias.append(word)
            metals = [name for name in via_layers.get(word, []) if kind.get(name) == "ROUTING" and name != layer]
            if len(metals) == 1:
                layer = metals[0]
            position += 1
    return segments, vias, patches


def resolve(values, previous):
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return x, y


def above(name, text, via_layers, kind, rank, top_layer):
    """Layers and vias of a net's wiring that lie above the top layer."""
    found = set()
    segments, vias, patches = wiring(text, via_layers, kind)
    for layer in [layer for layer, _ in segments] + patches:
        if layer not in rank:
            fail(f"net {name} uses {layer}, which the technology LEF lacks")
        if rank[layer] > rank[top_layer]:
            found.add(layer)
    for via in vias:
        if via not in via_layers:
            fail(f"net {name} uses the via {via}, which neither the LEF nor the DEFs define")
        if any(rank.get(layer, len(rank)) > rank[top_layer] for layer in via_layers[via]):
            found.add(via)
    return found


def join_wiring(text, branch):
    """A net's text with a branch's wiring added as NEW paths."""
    match = WIRED.search(branch)
    body = branch[match.start():].rstrip()
    if not body.endswith(";"):
        fail("a tap branch does not end with ';'")
    body = body[:-1].rstrip()
    own = text.rstrip()
    if not own.endswith(";"):
        fail("a tapped net does not end with ';'")
    own = own[:-1].rstrip()
    if WIRED.search(own):
        body = "NEW" + body[match.end() - match.start():]
    return f"{own}\n      {body} ;"


def held_lines(definition):
    """Lines outside NETS and VIAS, comments aside."""
    sections = [(definition.nets_start, definition.nets_end)]
    if definition.vias_start is not None:
        sections.append((definition.vias_start, definition.vias_end))
    return [line for number, line in enumerate(definition.lines)
            if not line.startswith("#") and not any(start <= number <= end for start, end in sections)]


def check_held(final, reference, eco_set):
    """Every net outside the ECO, and all outside NETS and VIAS, as in the reference."""
    differ = []
    for name in reference.order:
        if name not in eco_set and final.nets.get(name) != reference.nets[name]:
            differ.append(name)
    if differ:
        fail(f"{len(differ)} nets outside the ECO differ from {reference.path}: {shorten(differ)}")
    if held_lines(final) != held_lines(reference):
        fail(f"{final.path} differs from {reference.path} outside NETS and VIAS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="patched DEF, with the ECO nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF written by the ECO route session")
    parser.add_argument("--nets", required=True, help="ECO nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top-layer", default="Metal4", help="highest layer that new wiring may use")
    parser.add_argument("--drc", help="the router's DRC report, which must be empty")
    parser.add_argument("--antenna", help="the route session's antenna report, which must show no violation")
    parser.add_argument("--base", help="routed DEF before the ECO, held to the same check as the patched one")
    parser.add_argument("--out", required=True, help="spliced ECO DEF")
    args = parser.parse_args()

    layers, tech_via_layers = read_tech(args.tech_lef)
    rank = {name: index for index, (name, _) in enumerate(layers)}
    kind = dict(layers)
    if args.top_layer not in rank:
        fail(f"{args.top_layer} is no layer of {args.tech_lef}")

    # Tapped nets keep their wiring, and their new pins come back routed as
    # the net NAME__tap, whose wiring joins the net's own.
    eco_nets = []
    taps = []
    for line in open(args.nets):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "tap":
            taps.append(words[1])
        else:
            eco_nets.append(words[0])
    if not eco_nets and not taps:
        fail(f"{args.nets} lists no net")
    branches = {f"{name}__tap": name for name in taps}
    eco_set = set(eco_nets)

    if args.drc:
        violations = sum(1 for line in open(args.drc) if line.startswith("violation type"))
        if violations:
            fail(f"the router left {violations} DRC violations ({args.drc})")

    if args.antenna:
        violated = sum(1 for line in open(args.antenna) if "VIOLATED" in line)
        if violated:
            fail(f"the new wiring breaks {violated} antenna ratios ({args.antenna})")

    patched = Def(args.patched)
    routed = Def(args.routed)
    base = Def(args.base) if args.base else None
    via_layers = dict(tech_via_layers)
    for definition in (patched, routed, base):
        if definition:
            for name, text in definition.vias.items():
                via_layers.setdefault(name, via_definition_layers(text))

    # Old wiring on frozen layers
    # An ECO net loses all of its old wiring, so one that ran above the top
    # layer in the base would change the frozen masks.
    if base:
        frozen = set()
        for name in eco_nets:
            if name in base.nets:
                found = above(name, base.nets[name], via_layers, kind, rank, args.top_layer)
                frozen.update(f"{name}:{item}" for item in found)
        if frozen:
            nets = {item.rsplit(":", 1)[0] for item in frozen}
            fail(f"{len(nets)} ECO nets have base wiring above {args.top_layer}, which rerouting "
                 f"would remove: {shorten(frozen)}")

    # ECO nets in both DEFs
    for definition in (patched, routed):
        missing = eco_set - set(definition.nets)
        if missing:
            fail(f"ECO nets missing in {definition.path}: {shorten(missing)}")
    missing = [name for name in taps if name not in patched.nets] + [name for name in branches if name not in routed.nets]
    if missing:
        fail(f"tapped nets or their branches missing: {shorten(missing)}")
    for branch, name in branches.items():
        pins = {term for term in connections(routed.nets[branch]) if term[0] != "PIN"}
        if not pins or not pins <= set(connections(patched.nets[name])):
            fail(f"the branch {branch} holds pins that {name} lacks in the patched DEF")
    changed = [name for name in eco_nets if connections(routed.nets[name]) != connections(patched.nets[name])]
    if changed:
        fail(f"ECO nets whose connections differ between the two DEFs: {shorten(changed)}")

    # Held nets
    # The route session makes them special, so none may come back with
    # regular wiring.
    wired = [name for name in routed.order if name not in eco_set and name not in branches and WIRED.search(routed.nets[name])]
    if wired:
        fail(f"the route session wired nets outside the ECO: {shorten(wired)}")

    # New wiring
    lengths = defaultdict(int)
    cuts = Counter()
    unrouted = []
    single = []
    too_high = set()
    used_vias = set()
    for name in eco_nets + sorted(branches):
        text = routed.nets[name]
        if not WIRED.search(text):
            if sum(connections(text).values()) >= 2:
                unrouted.append(name)
            else:
                single.append(name)
            continue
        too_high.update(f"{name}:{item}" for item in above(name, text, via_layers, kind, rank, args.top_layer))
        segments, vias, _ = wiring(text, via_layers, kind)
        for layer, length in segments:
            lengths[layer] += length
        for via in vias:
            used_vias.add(via)
            cuts.update(layer for layer in via_layers[via] if kind.get(layer) == "CUT")
    if unrouted:
        fail(f"{len(unrouted)} ECO nets have no wiring: {shorten(unrouted)}")
    if too_high:
        fail(f"new wiring above {args.top_layer}: {shorten(too_high)}")

    # Splice
    # Vias that the router generated join the VIAS section.
    for via in used_vias:
        if via in routed.vias and via in patched.vias and routed.vias[via] != patched.vias[via]:
            fail(f"the via {via} is defined differently in the two DEFs")
    new_vias = sorted(via for via in used_vias if via in routed.vias and via not in patched.vias)
    lines = list(patched.lines)
    tapped = {name: join_wiring(patched.nets[name], routed.nets[branch]) for branch, name in branches.items()}
    lines[patched.nets_start + 1:patched.nets_end] = [
        routed.nets[name] if name in eco_set else tapped.get(name, patched.nets[name]) for name in patched.order]
    if new_vias:
        if patched.vias_start is None:
            fail("the router generated vias, and the patched DEF has no VIAS section")
        lines[patched.vias_end:patched.vias_end] = [f"    - {routed.vias[via]} ;" for via in new_vias]
        lines[patched.vias_start] = f"VIAS {len(patched.vias) + len(new_vias)} ;"
    partial = args.out + ".partial"
    with open(partial, "w") as out:
        out.write("\n".join(lines))

    # Written DEF against its sources
    final = Def(partial)
    if final.order != patched.order:
        fail(f"{partial} lists other nets than {args.patched}")
    check_held(final, patched, eco_set | set(taps))
    if base:
        check_held(final, base, eco_set | set(taps))

    # A tapped net keeps its old wiring in front of the new.
    def old_wiring(text):
        match = WIRED.search(text)
        return text[match.start():].rstrip().rstrip(";").rstrip() if match else ""

    for name in taps:
        for reference in (patched, base):
            if reference and not old_wiring(final.nets[name]).startswith(old_wiring(reference.nets[name])):
                fail(f"the tapped net {name} lost wiring that {reference.path} gives it")
    os.replace(partial, args.out)

    # Summary
    held = len(patched.order) - len(eco_nets) - len(taps)
    print(f"eco_splice: {len(eco_nets) - len(single)} nets routed, {len(taps)} tapped, {held} nets held unchanged")
    if single:
        print(f"eco_splice: {len(single)} nets have one terminal and need no wire: {shorten(single)}")
    if new_vias:
        print(f"eco_splice: {len(new_vias)} generated vias added: {shorten(new_vias)}")
    print(f"{'layer':<12} {'wire (um)':>10}")
    for layer, _ in layers:
        if layer in lengths:
            print(f"{layer:<12} {lengths[layer] / patched.units:10.1f}")
    print(f"{'total':<12} {sum(lengths.values()) / patched.units:10.1f}")
    print(f"{'cut layer':<12} {'vias':>10}")
    for layer, _ in layers:
        if layer in cuts:
            print(f"{layer:<12} {cuts[layer]:10d}")
    print(f"{'total':<12} {sum(cuts.values()):10d}")


if __name__ == "__main__":
    main()

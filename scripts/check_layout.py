#!/usr/bin/env python3
"""Hold a placed DEF and the level's flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
REPEATER = re.compile(r"sg13g2_(buf|inv)_")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    sizes[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[:1] == ["CLASS"]:
                    sizes[name]["class"] = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def statements(text, section):
    """The statements of one DEF section, each as a list of words."""
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = [int(value) for value in match.groups()]
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))
    design["rows"] = rows

    components = {}
    for words in statements(text, "COMPONENTS"):
        entry = {"master": words[2], "status": None, "at": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                entry["status"] = word
                entry["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                entry["orient"] = words[index + 5]
        components[words[1]] = entry
    design["components"] = components

    pins = {}
    for words in statements(text, "PINS"):
        entry = {"net": None, "use": "SIGNAL", "layer": None, "at": None}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                entry["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        pins[words[1]] = entry
    design["pins"] = pins

    special_layers = set()
    for words in statements(text, "SPECIALNETS"):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words) and words[index + 1] in LAYERS:
                special_layers.add(words[index + 1])
    design["special_layers"] = special_layers

    nets = {}
    for words in statements(text, "NETS"):
        connections = []
        line = " ".join(words[2:])
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split(" + ")[0]):
            connections.append((inst, pin))
        nets[words[1]] = connections
    design["nets"] = nets
    design["pin_net"] = {connection: net for net, connections in nets.items() for connection in connections}
    return design


class Checks:
    def __init__(self):
        self.failures = 0

    def report(self, name, problems, passed):
        if problems:
            self.failures += 1
            print("FAIL %s" % name)
            for problem in problems[:20]:
                print("     %s" % problem)
            if len(problems) > 20:
                print("     and %d more" % (len(problems) - 20))
        else:
            print("PASS %s: %s" % (name, passed))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", action="append", required=True,
                        help="a settings file; a later one overrides an earlier one")
    parser.add_argument("--level", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0, help="utilization band in percent points")
    args = parser.parse_args()

    settings = {}
    for config in args.config:
        settings.update(read_settings(config))
    lefs = [os.environ["SC_LEF"]] + os.environ.get("MACRO_LEFS", "").split()
    masters = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    checks = Checks()
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + masters_row_height(masters, design))
    scan_cell = os.environ.get("SCAN_CELL", "sg13g2_sdfrbpq_1")

    # Outline
    problems = []
    if "TILE_WIDTH" in settings and abs((die_x1 - die_x0) - float(settings["TILE_WIDTH"])) > 0.005:
        problems.append("die width %.3f um, the top's tile row needs %s um" % (die_x1 - die_x0, settings["TILE_WIDTH"]))
    checks.report("outline", problems, "%.2f x %.2f um" % (die_x1 - die_x0, die_y1 - die_y0))

    # Utilization
    cell_area = 0.0
    unknown = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            unknown.append("%s has master %s, which no LEF holds" % (name, component["master"]))
            continue
        if master["class"] in ("CORE", "BLOCK"):
            cell_area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * cell_area / core_area
    target = float(settings["CORE_UTILIZATION"])
    problems = list(unknown)
    if abs(utilization - target) > args.tolerance:
        problems.append("utilization %.1f%%, target %.0f%% +/- %.0f" % (utilization, target, args.tolerance))
    checks.report("utilization", problems, "%.1f%% against %.0f%%" % (utilization, target))

    # Keep-outs
    # Every cell lies in the core, and none in a box that the settings keep clear.
    keep_outs = [float(value) for value in settings.get("KEEP_OUTS", "").split()]
    boxes = [keep_outs[i:i + 4] for i in range(0, len(keep_outs), 4)]
    problems = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            continue
        if component["at"] is None:
            problems.append("%s is not placed" % name)
            continue
        x, y = component["at"]
        width, height = master["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        if x < core[0] - 1e-3 or y < core[1] - 1e-3 or x + width > core[2] + 1e-3 or y + height > core[3] + 1e-3:
            problems.append("%s (%s) at (%.2f, %.2f) leaves the core" % (name, component["master"], x, y))
        for box in boxes:
            if x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1]:
                problems.append("%s at (%.2f, %.2f) lies in the keep-out %s" % (name, x, y, box))
    checks.report("keep-outs", problems, "%d cells in the core, %d boxes clear" % (len(design["components"]), len(boxes)))

    # Pin sides
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    problems = []
    for name, pin in sorted(signal_pins.items()):
        if pin["at"] is None:
            problems.append("%s is not placed" % name)
            continue
        x, y = pin["at"]
        if name.startswith("chain_in_"):
            side_ok = abs(x - die_x1) < 1.0
            partner = signal_pins.get(name.replace("chain_in_", "chain_out_", 1))
            if partner is None or partner["at"] is None:
                problems.append("%s has no placed chain output" % name)
            elif abs(partner["at"][1] - y) > 1e-3:
                problems.append("%s at y %.3f faces its output at y %.3f" % (name, y, partner["at"][1]))
            edge = "east"
        elif name.startswith("chain_out_"):
            side_ok = abs(x - die_x0) < 1.0
            edge = "west"
        else:
            side_ok = abs(y - die_y0) < 1.0
            edge = "south"
        if args.level != "des_tile":
            side_ok = True
        if not side_ok:
            problems.append("%s at (%.2f, %.2f) is not on the %s edge" % (name, x, y, edge))
    checks.report("pin sides", problems, "%d signal pins" % len(signal_pins))

    # Routing layers
    lowest = LAYERS.index(settings["MIN_ROUTING_LAYER"])
    highest = LAYERS.index(settings["MAX_ROUTING_LAYER"])
    problems = []
    for name, pin in signal_pins.items():
        if pin["layer"] not in LAYERS[lowest:highest + 1]:
            problems.append("pin %s on %s" % (name, pin["layer"]))
    supply_layer = settings.get("PDN_PIN_LAYER")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and pin["layer"] != supply_layer:
            problems.append("supply pin %s on %s, not %s" % (name, pin["layer"], supply_layer))
    supply_top = settings.get("PDN_TOP_LAYER", settings["MAX_ROUTING_LAYER"])
    for layer in design["special_layers"]:
        if LAYERS.index(layer) > LAYERS.index(supply_top):
            problems.append("supply wires on %s, above %s" % (layer, supply_top))
    if not design["special_layers"]:
        problems.append("no supply wires")
    checks.report("routing layers", problems, "signals %s to %s, supplies on %s" % (
        LAYERS[lowest], LAYERS[highest], " ".join(sorted(design["special_layers"]))))

    # Macro orientation
    allowed = [value for value in settings.get("MACRO_ORIENTATIONS", "").split()]
    problems = []
    macros = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"] == "BLOCK":
            macros += 1
            orientation = ORIENTATIONS.get(component["orient"], component["orient"])
            if component["status"] != "FIXED":
                problems.append("macro %s is %s, not FIXED" % (name, component["status"]))
            if allowed and orientation not in allowed:
                problems.append("macro %s stands %s, not %s" % (name, orientation, " or ".join(allowed)))
    checks.report("macro orientation", problems, "%d macros" % macros)

    if args.level == "des_top":
        top_checks(design, masters, settings, core, checks, scan_cell)

    # Flip-flop types
    problems = []
    flops = [name for name, component in design["components"].items() if component["master"] == scan_cell]
    for name, component in design["components"].items():
        master = component["master"]
        if re.match(r"sg13g2_(s?df|dl[hl])", master) and master != scan_cell:
            problems.append("%s is %s" % (name, master))
    if not flops:
        problems.append("no %s in the design" % scan_cell)
    checks.report("flip-flop types", problems, "%d flip-flops, all %s" % (len(flops), scan_cell))

    # Scan chains
    checks.report("scan chains", *scan_chains(design, flops, settings))

    print("%d checks failed" % checks.failures if checks.failures else "all checks passed")
    return 1 if checks.failures else 0


def placed_box(component, masters):
    """A placed component's box, with its size turned as it stands."""
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def top_checks(design, masters, settings, core, checks, scan_cell):
    """The top's floorplan: tile row, channels, SRAM row, capture columns and pin sides."""
    boxes = {}
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or component["at"] is None:
            continue
        box = placed_box(component, masters)
        if master["class"] == "BLOCK":
            boxes[name] = box
        elif master["class"] == "CORE":
            cells.append((name, box))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    channel = float(settings["TILE_CHANNEL"])
    clearance = float(settings["TILE_EAST_CLEARANCE"])

    # Outline
    # The 1.4:1 top holds its core's aspect (CORE_ASPECT), a derivative its
    # die's (DIE_ASPECT), each within 0.01. At least one must be set.
    problems = []
    aspect = core_width / core_height
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    if not settings.get("CORE_ASPECT") and not settings.get("DIE_ASPECT"):
        problems.append("neither CORE_ASPECT nor DIE_ASPECT is set")
    if settings.get("CORE_ASPECT") and abs(aspect - float(settings["CORE_ASPECT"])) > 0.01:
        problems.append("core aspect %.3f, not %s" % (aspect, settings["CORE_ASPECT"]))
    if settings.get("DIE_ASPECT") and abs(die_aspect - float(settings["DIE_ASPECT"])) > 0.01:
        problems.append("die aspect %.3f, not %s +/- 0.01" % (die_aspect, settings["DIE_ASPECT"]))
    checks.report("top outline", problems, "core %.2f x %.2f um, aspect %.3f; die %.2f x %.2f um, aspect %.3f" % (
        core_width, core_height, aspect, die_x1 - die_x0, die_y1 - die_y0, die_aspect))

    # Tile row
    # Four tiles from west to east along the north edge, at one height, with
    # channels of at most TILE_CHANNEL and the clearance east of u_tile3.
    problems = []
    tiles = []
    for index in range(4):
        name = "u_tile%d" % index
        if name not in boxes:
            problems.append("%s is not placed" % name)
        else:
            tiles.append(boxes[name])
    keep_clear = []
    if len(tiles) == 4:
        row_bottom = tiles[0][1]
        for index, box in enumerate(tiles):
            if abs(box[1] - row_bottom) > 1e-3:
                problems.append("u_tile%d stands at y %.2f, u_tile0 at %.2f" % (index, box[1], row_bottom))
            if core[3] - box[3] > 3.78 + 1e-3:
                problems.append("u_tile%d ends %.2f um below the core's north edge" % (index, core[3] - box[3]))
        for index in range(3):
            gap = tiles[index + 1][0] - tiles[index][2]
            if gap < -1e-3 or gap > channel + 1e-3:
                problems.append("channel %d-%d is %.2f um, at most %.0f" % (index, index + 1, gap, channel))
            keep_clear.append(("channel %d-%d" % (index, index + 1),
                               (tiles[index][2], row_bottom, tiles[index + 1][0], core[3])))
        # The row ends at the core's east edge, or TILE_ROW_EAST um east of
        # its west edge, and u_tile3 keeps the clearance from that end.
        row_east = core[0] + float(settings["TILE_ROW_EAST"]) if settings.get("TILE_ROW_EAST") else core[2]
        east = row_east - tiles[3][2]
        if east < clearance - 1e-3:
            problems.append("u_tile3 is %.2f um from the row's east end, less than %.0f" % (east, clearance))
        keep_clear.append(("east clearance", (tiles[3][2], row_bottom, row_east, core[3])))
        # A derivative holds its tiles at the places that CHECK_TILE_X gives.
        places = [float(value) for value in settings.get("CHECK_TILE_X", "").split()]
        if places and len(places) != 4:
            problems.append("CHECK_TILE_X gives %d places, not 4" % len(places))
        elif places:
            for index, (box, x) in enumerate(zip(tiles, places)):
                if abs(box[0] - x) > 1e-3:
                    problems.append("u_tile%d stands at x %.2f, not %.2f" % (index, box[0], x))
        for label, area in keep_clear:
            inside = [name for name, box in cells if overlaps(box, area)]
            if inside:
                problems.append("%s holds %d cells, such as %s" % (label, len(inside), inside[0]))
    channels = ["%.2f" % (tiles[index + 1][0] - tiles[index][2]) for index in range(len(tiles) - 1)]
    checks.report("tile row", problems, "tiles at x %s um, channels %s um, %.2f um clear east of u_tile3, no cells in them" % (
        " ".join("%.2f" % box[0] for box in tiles), " ".join(channels),
        keep_clear[-1][1][2] - tiles[-1][2] if len(tiles) == 4 else 0.0))

    # SRAM row
    # Every SRAM stands upright on the south edge. R90 (DEF W) turns its pin
    # edge east and R270 (DEF E) west. The column in front of the pin edge
    # holds no macro, and every register that a read data pin drives lies in
    # it.
    problems = []
    column_width = float(settings["SRAM_CAPTURE_COLUMN"])
    srams = sorted((box[0], name) for name, box in boxes.items()
                   if design["components"][name]["master"].startswith("RM_IHPSG13_1P_"))
    captured = 0
    for _, name in srams:
        box = boxes[name]
        orient = design["components"][name]["orient"]
        if abs(box[1] - core[1]) > 1e-3:
            problems.append("%s stands at y %.2f, not on the south edge" % (name, box[1]))
        if orient == "W":
            column = (box[2], box[1], box[2] + column_width, box[3])
        elif orient == "E":
            column = (box[0] - column_width, box[1], box[0], box[3])
        else:
            problems.append("%s stands %s, not upright" % (name, ORIENTATIONS.get(orient, orient)))
            continue
        for other, other_box in boxes.items():
            if other != name and overlaps(other_box, column):
                problems.append("%s's pin edge faces %s, not a logic column" % (name, other))
        for (inst, pin), net in design["pin_net"].items():
            if inst != name:
                continue
            if not pin.startswith("A_DOUT"):
                continue
            for reader, reader_pin in design["nets"].get(net, []):
                if reader == name or reader_pin != "D":
                    continue
                reader_box = placed_box(design["components"][reader], masters)
                if not overlaps(reader_box, column):
                    problems.append("%s (%s/%s) lies outside its capture column" % (reader, name, pin))
                else:
                    captured += 1
    checks.report("SRAM row", problems, "%d SRAMs upright on the south edge, %d capture registers in their columns" % (
        len(srams), captured))

    # Top pin sides
    # Streams on the south edge west of the SRAM row; clocks and resets at
    # the southwest corner, west of the streams; the register port on the
    # west edge below the SRAM tops; test pins on the west edge.
    problems = []
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    sram_left = min(box[0] for box, _ in [(boxes[name], name) for _, name in srams]) if srams else core[2]
    sram_top = max(boxes[name][3] for _, name in srams) if srams else core[1]
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    stream_x = [pin["at"][0] for name, pin in pins.items()
                if pin["at"] and re.match(r"[sm]_axis_", name)]
    corner_names = ("clk", "s_axil_aclk", "rst_n", "s_axil_aresetn")
    tile_bottom = boxes["u_tile0"][1] if "u_tile0" in boxes else None
    test_y = []
    for name, pin in sorted(pins.items()):
        if pin["at"] is None:
            problems.append("%s is not placed" % name)
            continue
        x, y = pin["at"]
        south = abs(y - die_y0) < 1.0
        west = abs(x - die_x0) < 1.0
        if re.match(r"[sm]_axis_", name):
            if not south or x > sram_left:
                problems.append("stream pin %s at (%.2f, %.2f) is not on the south edge west of the SRAMs" % (name, x, y))
        elif name in corner_names:
            if not south or (stream_x and x > min(stream_x)):
                problems.append("%s at (%.2f, %.2f) is not at the southwest corner" % (name, x, y))
        elif name.startswith("s_axil_"):
            if not west or y > sram_top:
                problems.append("register pin %s at (%.2f, %.2f) is not on the west edge below the SRAM tops" % (name, x, y))
        elif re.match(r"scan_|test_mode", name):
            # Between the SRAM tops and the tiles, nearest the tiles' own scan
            # pins; the floorplan lets them reach 20 um past the tiles' bottom.
            if not west or y < sram_top or (tile_bottom is not None and y > tile_bottom + 20.0 + 1e-3):
                problems.append("test pin %s at (%.2f, %.2f) is not on the west edge between the SRAM tops and the tiles"
                                % (name, x, y))
            else:
                test_y.append(y)
        else:
            problems.append("%s has no side of its own" % name)
    checks.report("top pin sides", problems, "%d signal pins, streams within %.2f um of the west edge, "
                  "%d test pins from y %.2f to %.2f um" % (len(pins), max(stream_x) - die_x0 if stream_x else 0.0,
                                                          len(test_y), min(test_y or [0.0]), max(test_y or [0.0])))


def masters_row_height(masters, design):
    rows = sorted({row[1] for row in design["rows"]})
    return rows[1] - rows[0] if len(rows) > 1 else 0.0


def scan_chains(design, flops, settings):
    """Before stitching every SCD holds its own Q; after it the chains run from scan_in to scan_out."""
    count = int(settings["SCAN_CHAINS"])
    limit = int(settings["SCAN_CHAIN_LIMIT"])
    flop_set = set(flops)
    problems = []
    source = {}
    for inst in flops:
        enable = trace_back(design, design["pin_net"].get((inst, "SCE")))
        if enable != ("PIN", "scan_en"):
            problems.append("%s: SCE is not driven from scan_en" % inst)
        source[inst] = trace_back(design, design["pin_net"].get((inst, "SCD")))
    stitched = any(found != (inst, "Q") for inst, found in source.items())
    if not stitched:
        return problems, "not stitched yet, every SCD on its own Q, every SCE on scan_en"

    # Stitched chains, walked from each scan input
    following = {}
    for inst, found in source.items():
        following.setdefault(found, []).append(inst)
    seen = set()
    lengths = []
    for chain in range(count):
        here = ("PIN", "scan_in[%d]" % chain)
        length = 0
        while True:
            next_flops = following.get(here, [])
            if not next_flops:
                break
            if len(next_flops) > 1 or next_flops[0] in seen:
                problems.append("chain %d forks or loops after %s" % (chain, here[1] if here[0] == "PIN" else here[0]))
                break
            seen.add(next_flops[0])
            length += 1
            here = (next_flops[0], "Q")
        lengths.append(length)
        if length > limit:
            problems.append("chain %d holds %d flip-flops, more than %d" % (chain, length, limit))
        ends = trace_back(design, design["pin_net"].get(("PIN", "scan_out[%d]" % chain)))
        if length == 0 or ends != here:
            problems.append("chain %d does not end on scan_out[%d]" % (chain, chain))
    problems += ["%s is on no chain" % inst for inst in sorted(flop_set - seen)]
    return problems, "%d chains of %s flip-flops" % (count, ", ".join(str(length) for length in lengths))


def trace_back(design, net):
    """The port or register pin whose value a net carries, through buffers and inverter pairs."""
    inverted = False
    for _ in range(64):
        if net is None:
            return None
        connections = design["nets"].get(net, [])
        ports = [pin for inst, pin in connections if inst == "PIN"]
        drivers = [(inst, pin) for inst, pin in connections if inst != "PIN" and pin in ("Q", "X", "Y")]
        if not drivers:
            return ("PIN", ports[0]) if len(ports) == 1 and not inverted else None
        inst, pin = drivers[0]
        master = design["components"][inst]["master"]
        if not REPEATER.match(master):
            return (inst, pin) if not inverted else None
        if "inv" in master:
            inverted = not inverted
        net = design["pin_net"].get((inst, "A"))
    return None


if __name__ == "__main__":
    sys.exit(main())

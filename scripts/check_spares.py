#!/usr/bin/env python3
"""Hold a level's spare cell list to the spare settings and rules."""

import argparse
import math
import re
import sys

from check_layout import Checks, read_settings

MIX = {
    "nand2_a": "sg13g2_nand2_2", "nand2_b": "sg13g2_nand2_2",
    "nor2_a": "sg13g2_nor2_2", "nor2_b": "sg13g2_nor2_2",
    "and2_a": "sg13g2_and2_2", "and2_b": "sg13g2_and2_2",
    "inv_a": "sg13g2_inv_2", "inv_b": "sg13g2_inv_2",
    "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_2", "xor2": "sg13g2_xor2_1", "buf": "sg13g2_buf_4",
    "flop": "sg13g2_sdfrbpq_1", "diode": "sg13g2_antennanp",
    "tie_a": "sg13g2_tielo", "tie_b": "sg13g2_tielo", "tie_c": "sg13g2_tielo", "tie_d": "sg13g2_tiehi",
}
TIES = ("tie_a", "tie_b", "tie_c", "tie_d")
LOW_TIES = ("tie_a", "tie_b", "tie_c")
GATES = [role for role in MIX if role not in TIES + ("flop", "diode")]
CELL_KEYS = ("cluster", "site", "role", "master", "x", "y", "orient", "width", "height", "status", "dont_touch")
NUMBERS = ("x", "y", "width", "height")


class SpareList:
    def __init__(self):
        self.header = {}
        self.utilization = None
        self.sites = {}
        self.route = None
        self.blockages = []
        self.core_flop = None
        self.cells = {}
        self.unparsed = []

    def pins(self, cell):
        """Pin names of a cell: every key that is neither a cell field nor a pin's attribute."""
        return [key for key in cell if key not in CELL_KEYS and "." not in key and key != "name"]

    def clusters(self):
        found = {}
        for name, cell in self.cells.items():
            found.setdefault(cell["cluster"], {})[cell["role"]] = cell
        return found


def fields(words):
    """key=value words, each key once."""
    result = {}
    for word in words:
        key, equals, value = word.partition("=")
        if not equals or not key or key in result:
            raise ValueError(word)
        result[key] = value
    return result


def read_spare_list(path):
    spares = SpareList()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            words = text.split()
            if not words or text.startswith("#"):
                continue
            kind, rest = words[0], words[1:]
            try:
                if kind in ("level", "database") and len(rest) == 1:
                    spares.header[kind] = rest[0]
                elif kind in ("clusters", "cells") and len(rest) == 1:
                    spares.header[kind] = int(rest[0])
                elif kind == "utilization":
                    spares.utilization = {key: float(value) for key, value in fields(rest).items()}
                    spares.header[kind] = True
                elif kind == "site" and rest:
                    site = {key: float(value) for key, value in fields(rest[1:]).items()}
                    if int(site["instances"]) > 0 and not {"x", "y"} <= set(site):
                        raise ValueError("site without a centre")
                    spares.sites[rest[0]] = site
                elif kind == "route":
                    route = {key: float(value) for key, value in fields(rest).items()}
                    spares.route = ((route["from_x"], route["from_y"]), (route["to_x"], route["to_y"]))
                elif kind == "blockage" and len(rest) == 4:
                    spares.blockages.append(tuple(float(value) for value in rest))
                elif kind == "core_flop" and rest:
                    spares.core_flop = dict(fields(rest[1:]), name=rest[0]) if rest[0] != "-" else {}
                    spares.header[kind] = True
                elif kind == "cell" and rest:
                    cell = dict(fields(rest[1:]), name=rest[0])
                    missing = [key for key in CELL_KEYS if key not in cell]
                    if missing or rest[0] in spares.cells:
                        raise ValueError(f"missing {missing} or listed twice")
                    for key in NUMBERS:
                        cell[key] = float(cell[key])
                    spares.cells[rest[0]] = cell
                else:
                    raise ValueError(kind)
            except (ValueError, KeyError):
                spares.unparsed.append(f"line {number}: {text[:100]}")
    return spares


def expected_clusters(settings):
    """Clusters at each site, route and logic included, as config.mk sets them."""
    counts = {site: int(settings["SPARE_SITE_CLUSTERS"]) for site in settings.get("SPARE_SITES", "").split()}
    for site, key in (("route", "SPARE_ROUTE_CLUSTERS"), ("logic", "SPARE_LOGIC_CLUSTERS")):
        value = settings.get(key, "0")
        if value == "auto":
            # Counted from the route's length at SPARE_ROUTE_SPACING; the
            # route spacing check holds the gaps.
            counts[site] = "auto"
        elif int(value) > 0:
            counts[site] = int(value)
    return counts


def count_clusters(spares, settings):
    """Problems with the cluster names and counts, and the counts found at each site."""
    expected = expected_clusters(settings)
    clusters = spares.clusters()
    found = {}
    problems = []
    for cluster in clusters:
        match = re.match(r"spare_([a-z]+)(\d{2})$", cluster)
        if not match:
            problems.append(f"cluster {cluster} is not named spare_<site><NN>")
            continue
        found.setdefault(match.group(1), set()).add(int(match.group(2)))
    for site in sorted(set(expected) | set(found)):
        numbers = found.get(site, set())
        if expected.get(site) == "auto":
            if not numbers or numbers != set(range(len(numbers))):
                problems.append(f"{site}: clusters {sorted(numbers)}, config.mk asks for 1 or more from 0 up")
            continue
        if numbers != set(range(expected.get(site, 0))):
            problems.append(f"{site}: clusters {sorted(numbers)}, config.mk sets {expected.get(site, 0)}")
    if spares.header.get("clusters") != len(clusters):
        problems.append(f"the header gives {spares.header.get('clusters')} clusters, the list holds {len(clusters)}")
    if spares.header.get("cells") != len(spares.cells):
        problems.append(f"the header gives {spares.header.get('cells')} cells, the list holds {len(spares.cells)}")
    return problems, {site: len(numbers) for site, numbers in found.items()}


def centre(cell):
    return (cell["x"] + cell["width"] / 2, cell["y"] + cell["height"] / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="the spare list that scripts/spare_list.tcl wrote")
    parser.add_argument("--config", action="append", required=True,
                        help="a settings file; a later one overrides an earlier one")
    parser.add_argument("--level", required=True)
    parser.add_argument("--site-distance", type=float, default=150.0, help="um from a site's centre")
    parser.add_argument("--route-gap", type=float, default=350.0, help="um between neighbours along the route")
    parser.add_argument("--tie-limit", type=int, default=8, help="pins on one tie cell")
    args = parser.parse_args()

    settings = {}
    for config in args.config:
        settings.update(read_settings(config))
    spares = read_spare_list(args.list)
    checks = Checks()
    cells = spares.cells
    clusters = spares.clusters()
    flops = {name: cell for name, cell in cells.items() if cell["role"] == "flop"}

    # List
    problems = list(spares.unparsed)
    for key in ("level", "database", "clusters", "cells", "utilization", "core_flop"):
        if key not in spares.header:
            problems.append(f"no {key} line")
    if spares.header.get("level", args.level) != args.level:
        problems.append(f"a list of {spares.header['level']}, not of {args.level}")
    utilization = spares.utilization or {}
    checks.report("spare list", problems, "%d lines read, %s from %s, utilization %.2f%% with spares and %.2f%% without" % (
        len(cells), spares.header.get("level"), spares.header.get("database"),
        utilization.get("with_spares", math.nan), utilization.get("without_spares", math.nan)))

    # Cluster count
    problems, found = count_clusters(spares, settings)
    checks.report("cluster count", problems, "%d clusters (%s) as config.mk sets" % (
        len(clusters), ", ".join(f"{site} {count}" for site, count in found.items())))

    # Cluster cells
    problems = []
    for cluster, members in sorted(clusters.items()):
        if set(members) != set(MIX):
            problems.append(f"{cluster}: roles {sorted(set(members) ^ set(MIX))} missing or extra")
        for role, cell in members.items():
            if cell["name"] != f"{cluster}_{role}" or not cluster.startswith(f"spare_{cell['site']}"):
                problems.append(f"{cell['name']} is listed as {cell['role']} of {cluster} at {cell['site']}")
            if role in MIX and cell["master"] != MIX[role]:
                problems.append(f"{cell['name']} is {cell['master']}, not {MIX[role]}")
    checks.report("cluster cells", problems, f"every cluster holds the {len(MIX)} cells of the mix")

    # Ties
    # Every gate input and the flip-flop's D must hang on a tie net of the
    # cluster's own, and the net carries the tie cell's name.
    problems = []
    tied = {}
    for cluster, members in sorted(clusters.items()):
        for role in GATES + ["flop"]:
            cell = members.get(role)
            if cell is None:
                continue
            pins = ["D"] if role == "flop" else [pin for pin in spares.pins(cell) if f"{pin}.driver" in cell]
            for pin in pins:
                driver = cell.get(f"{pin}.driver", "none")
                allowed = LOW_TIES if role == "flop" else TIES
                owners = [f"tie:{cluster}_{tie}" for tie in allowed]
                if driver not in owners or cell.get(pin) != driver[4:] + "_out":
                    problems.append(f"{cell['name']}/{pin} is on {cell.get(pin)}, driven by {driver}")
                else:
                    tied.setdefault(driver[4:], []).append(f"{cell['name']}/{pin}")
    checks.report("ties", problems, "%d gate inputs and flip-flop D pins on their cluster's own tie cells" % (
        sum(len(pins) for pins in tied.values())))

    # Tie fan-out
    problems = []
    loads = {}
    for name, cell in cells.items():
        if cell["role"] not in TIES:
            continue
        outputs = [int(cell[key]) for key in cell if key.endswith(".pins")]
        loads[name] = max(outputs + [len(tied.get(name, []))])
        if loads[name] > args.tie_limit:
            problems.append(f"{name} carries {loads[name]} pins, at most {args.tie_limit}")
    checks.report("tie fan-out", problems, "at most %d pins on any of %d tie cells" % (
        max(loads.values(), default=0), len(loads)))

    # dont_touch
    problems = []
    for name, cell in sorted(cells.items()):
        wanted = "0" if cell["role"] == "flop" else "1"
        if cell["dont_touch"] != wanted:
            problems.append(f"{name} has dont_touch {cell['dont_touch']}, wants {wanted}")
    checks.report("dont_touch", problems, "gates, diodes and ties set, flip-flops free")

    # Open outputs
    problems = []
    for name, cell in sorted(cells.items()):
        if cell["role"] in GATES:
            used = [pin for pin in spares.pins(cell) if f"{pin}.driver" not in cell and cell[pin] != "-"]
            if used:
                problems.append(f"{name} drives {', '.join(cell[pin] for pin in used)}")
    checks.report("open outputs", problems, "no spare gate drives a net")

    # Scan chains
    # A stitched spare flip-flop takes its scan input from another
    # flip-flop or a scan input port, and its output reaches the next scan
    # input or a scan output port. Before stitching both are its own.
    problems = []
    for name, cell in sorted(flops.items()):
        source = cell.get("SCD.source", "none")
        loads = cell.get("Q.loads", "none").split(",")
        feeds = [load for load in loads if load.startswith("port:scan_out")
                 or (load.startswith("flop:") and load.endswith("/SCD") and load != f"flop:{name}/SCD")]
        if not (source.startswith("port:scan_in") or (source.startswith("flop:") and source != f"flop:{name}")):
            problems.append(f"{name}: scan input from {source}, so it is on no chain")
        elif not feeds:
            problems.append(f"{name}: output reaches {','.join(loads)}, no scan input or scan output")
        if cell.get("SCE.source") != "port:scan_en":
            problems.append(f"{name}: scan enable from {cell.get('SCE.source', 'none')}")
    checks.report("scan chains", problems, f"all {len(flops)} spare flip-flops stitched, scan enable from scan_en")

    # Clocks
    problems = []
    by_clock = {}
    for name, cell in sorted(flops.items()):
        source = cell.get("CLK.source", "none")
        if not re.match(r"(port|gate|buffer|flop|other):", source):
            problems.append(f"{name}: clock {cell.get('CLK', '-')} traced to {source}")
        by_clock.setdefault(source, []).append(name)
    checks.report("spare clocks", problems, f"{len(flops)} flip-flops on {len(by_clock)} clocks")
    for source, names in sorted(by_clock.items()):
        print("     %s: %s" % (source, " ".join(names)))

    # Site flip-flops
    # Those at the sites take the clock and reset of SPARE_CORE_FLOP, which
    # must be an ungated clock, as a new control bit needs.
    problems = []
    core = spares.core_flop or {}
    site_names = settings.get("SPARE_SITES", "").split()
    site_flops = [cell for cell in flops.values() if cell["site"] in site_names]
    if not core:
        problems.append(f"no flip-flop matches SPARE_CORE_FLOP {settings.get('SPARE_CORE_FLOP')}")
    elif not core.get("CLK.source", "").startswith("port:"):
        problems.append(f"{core['name']} is clocked from {core.get('CLK.source')}, not from a clock port")
    for cell in site_flops:
        for pin in ("CLK", "RESET_B"):
            if core and cell.get(f"{pin}.source") != core.get(f"{pin}.source"):
                problems.append(f"{cell['name']}: {pin} from {cell.get(f'{pin}.source')}, "
                                f"{core['name']} from {core.get(f'{pin}.source')}")
    checks.report("site flip-flops", problems, "%d flip-flops on %s and %s, as %s" % (
        len(site_flops), core.get("CLK.source"), core.get("RESET_B.source"), core.get("name")))

    # Site distance
    problems = []
    farthest = (0.0, "")
    for name, cell in sorted(cells.items()):
        if cell["site"] not in site_names:
            continue
        site = spares.sites.get(cell["site"])
        if not site or site["instances"] == 0:
            problems.append(f"{name}: site {cell['site']} has no centre")
            continue
        x, y = centre(cell)
        distance = math.hypot(x - site["x"], y - site["y"])
        farthest = max(farthest, (distance, name))
        if distance > args.site_distance:
            problems.append(f"{name} is {distance:.1f} um from the centre of {cell['site']}, "
                            f"at most {args.site_distance:g}")
    checks.report("site distance", problems, "farthest %.1f um (%s), at most %g" % (
        farthest[0], farthest[1], args.site_distance))

    # Route spacing
    # Neighbours along the route, from its first end to its last, stand at
    # most the gap apart, cluster centre to cluster centre.
    problems = []
    route = sorted(cluster for cluster in clusters if cluster.startswith("spare_route"))
    gaps = []
    if route and spares.route is None:
        problems.append("route clusters, but no route line")
    elif route:
        points = [spares.route[0]]
        for cluster in route:
            centres = [centre(cell) for cell in clusters[cluster].values()]
            points.append((sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres)))
        points.append(spares.route[1])
        gaps = [math.dist(points[index], points[index + 1]) for index in range(len(points) - 1)]
        for index, gap in enumerate(gaps):
            if gap > args.route_gap:
                problems.append(f"{gap:.1f} um between stop {index} and {index + 1} of the route, "
                                f"at most {args.route_gap:g}")
    checks.report("route spacing", problems, "gaps %s um, at most %g" % (
        " ".join(f"{gap:.0f}" for gap in gaps) or "none", args.route_gap) if route else "no route clusters")

    # Blockages
    problems = []
    for name, cell in sorted(cells.items()):
        box = (cell["x"], cell["y"], cell["x"] + cell["width"], cell["y"] + cell["height"])
        for blockage in spares.blockages:
            if box[0] < blockage[2] - 1e-3 and blockage[0] < box[2] - 1e-3 \
                    and box[1] < blockage[3] - 1e-3 and blockage[1] < box[3] - 1e-3:
                problems.append(f"{name} at ({cell['x']:.2f}, {cell['y']:.2f}) lies in the blockage {blockage}")
    checks.report("blockages", problems, f"{len(cells)} cells clear of {len(spares.blockages)} blockages")

    print("%d spare checks failed" % checks.failures if checks.failures else "all spare checks passed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Strict antenna reading of a merged GDS with a derived copy of the kit's antenna deck."""

import argparse
import collections
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError as error:
    print("antenna-check: FAIL: cannot run, %s" % error)
    sys.exit(2)

GATPOLY = (5, 0)
METAL_STEPS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_STEPS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
             "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
OTHER_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
EXPECTED = (OTHER_RULES + ["Ant.b_" + name for name in METAL_STEPS] + ["Ant.e_" + name for name in METAL_STEPS]
            + ["Ant.d_" + name for name in VIA_STEPS] + ["Ant.f_" + name for name in VIA_STEPS] + ["survey"])
PROPERTY = re.compile(r"\[#(\w+)\] float: (\S+)$")
SHAPE = re.compile(r"(polygon|box): (\(.*\))$")


class CannotRun(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the GDS was streamed from")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="a block or SRAM that must be merged in")
    parser.add_argument("--kit-deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--limit", type=float, default=200.0, help="the kit's cumulative metal ratio without a diode")
    parser.add_argument("--allowance", type=float, default=220.0, help="highest cumulative metal ratio that passes")
    return parser.parse_args()


# Inputs
def need_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun("%s %s is missing or empty" % (what, path))


def def_macro_counts(def_file, macros):
    counts = collections.Counter()
    in_components = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                return counts
            elif in_components:
                words = line.split()
                if words[:1] == ["-"] and len(words) > 2 and words[2] in macros:
                    counts[words[2]] += 1
    raise CannotRun("%s has no complete COMPONENTS section" % def_file)


def check_merged(gds, top, def_file, macros):
    """Each macro of the DEF must stand in the top cell as often, with a layout of its own."""
    expected = def_macro_counts(def_file, macros)
    missing = [name for name in macros if expected[name] == 0]
    if missing:
        raise CannotRun("%s places no %s" % (def_file, ", ".join(missing)))

    layout = db.Layout()
    layout.read(gds)
    top_cell = layout.cell(top)
    if top_cell is None:
        raise CannotRun("%s has no cell %s" % (gds, top))
    placed = collections.Counter()
    for instance in top_cell.each_inst():
        placed[instance.cell.name] += instance.size()

    gatpoly = layout.find_layer(*GATPOLY)
    problems = []
    lines = []
    for name in macros:
        cell = layout.cell(name)
        if placed[name] != expected[name]:
            problems.append("%s placed %d times in the GDS, %d in the DEF" % (name, placed[name], expected[name]))
            continue
        gates = 0
        if gatpoly is not None:
            for index in [cell.cell_index()] + list(cell.called_cells()):
                gates += layout.cell(index).shapes(gatpoly).size()
        if gates == 0:
            problems.append("%s has no GatPoly shape in its layout" % name)
        lines.append("%-34s %2d instances, %d GatPoly shapes in its cells" % (name, placed[name], gates))
    if problems:
        raise CannotRun("; ".join(problems))
    return lines


# Deck
def derive_deck(kit_deck, deck, survey_ratio):
    """The kit's deck, with a diffusion counted as protection only on the layers that join it."""
    text = open(kit_deck).read()
    kit_dir = os.path.dirname(os.path.abspath(kit_deck))
    edits = [
        ("area(d) > 0.16 ? 1 : 0", "0"),
        ("{ var =>", '{ "d" => diode, var =>'),
        ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
    ]
    for old, new in edits:
        if text.count(old) != 1:
            raise CannotRun("the kit's deck holds '%s' %d times, not once" % (old, text.count(old)))
        text = text.replace(old, new)
    text, found = re.subn(r"(?m)^ *script_dir = .*$", "script_dir = '%s'" % kit_dir, text)
    if found != 1:
        raise CannotRun("the kit's deck sets script_dir %d times, not once" % found)

    # Every gate at three quarters of the limit or more is written to a
    # category of its own, which is not judged, so that the report shows the
    # margin of a clean layout too.
    survey = ("ar_all_layers.selected_if(\"value('sum_m1_tm2') >= %g\")"
              ".output('survey', 'Gates at three quarters of the metal limit or more')\n" % survey_ratio)
    anchor = "ar_all_layers.forget\n"
    if text.count(anchor) != 1:
        raise CannotRun("the kit's deck forgets its ratio layer %d times, not once" % text.count(anchor))
    text = text.replace(anchor, survey + anchor)

    with open(deck, "w") as stream:
        stream.write(text)


def run_deck(deck, gds, top, report, threads, timeout, log):
    # KLayout takes a relative report path from the layout's folder.
    command = ["klayout", "-b", "-r", os.path.abspath(deck), "-rd", "input=" + os.path.abspath(gds),
               "-rd", "topcell=" + top, "-rd", "report=" + os.path.abspath(report),
               "-rd", "threads=%d" % threads, "-rd", "run_mode=deep"]
    if shutil.which("klayout") is None:
        raise CannotRun("klayout is not on PATH")
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise CannotRun("the deck did not finish within %d s (log %s)" % (timeout, log))
    if code != 0:
        raise CannotRun("klayout exited with %d (log %s)" % (code, log))

    # A fault while the report is written still exits with 0.
    with open(log, errors="replace") as stream:
        errors = [line.strip() for line in stream if line.startswith("ERROR")]
    if errors:
        raise CannotRun("klayout reported %s (log %s)" % (errors[0], log))


# Report database
def limit_read(root):
    for element in root.iter("category"):
        if element.findtext("name") == "Ant.b_Metal1":
            found = re.search(r"= ([0-9.]+)\.$", element.findtext("description") or "")
            return float(found.group(1)) if found else None
    return None


def read_report(report, top, limit):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun("cannot read %s: %s" % (report, error))
    if root.tag != "report-database" or root.findtext("top-cell") != top:
        raise CannotRun("%s is not a report on %s" % (report, top))
    categories = {element.findtext("name") for element in root.iter("category") if element.find("name") is not None}
    absent = [name for name in EXPECTED if name not in categories]
    if absent:
        raise CannotRun("%s lacks the categories %s, so the deck stopped early" % (report, " ".join(absent)))
    if limit_read(root) != limit:
        raise CannotRun("the deck's Ant.b limit is %s, not %g" % (limit_read(root), limit))

    items = root.find("items")
    if items is None:
        raise CannotRun("%s has no item list" % report)
    markers = []
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        shape = None
        ratios = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match_shape = SHAPE.match(text)
            match_property = PROPERTY.match(text)
            if match_shape:
                shape = db.DPolygon.from_s(match_shape.group(2)) if match_shape.group(1) == "polygon" \
                    else db.DPolygon(db.DBox.from_s(match_shape.group(2)))
            elif match_property:
                ratios[match_property.group(1)] = float(match_property.group(2))
            else:
                raise CannotRun("unparsed value in %s: %s" % (category, text))
        if category not in categories or shape is None:
            raise CannotRun("unparsed marker in %s: category '%s', cell %s" % (report, category, cell))
        markers.append({"category": category, "cell": cell, "box": shape.bbox(), "ratios": ratios})
    return markers


# Judgement
def judge(marker, allowance):
    """Returns (ratio, verdict) with verdict over, allowed or survey."""
    rule, _, step = marker["category"].partition("_")
    key = {"Ant.b": METAL_STEPS, "Ant.e": METAL_STEPS, "Ant.d": VIA_STEPS, "Ant.f": VIA_STEPS}.get(rule, {}).get(step)
    if marker["category"] == "survey":
        key = "sum_m1_tm2"
    ratio = marker["ratios"].get(key) if key else None
    if key and ratio is None:
        raise CannotRun("a %s marker carries no %s" % (marker["category"], key))
    if marker["category"] == "survey":
        return ratio, "survey"
    if rule == "Ant.b" and ratio <= allowance:
        return ratio, "allowed"
    return ratio, "over"


def gate_table(markers):
    """The judged markers grouped by gate, each with its lowest rule and its worst ratios."""
    order = {name: index for index, name in enumerate(EXPECTED)}
    gates = {}
    for marker in markers:
        if marker["verdict"] == "survey":
            continue
        box = marker["box"]
        gate = gates.setdefault((marker["cell"], box.left, box.bottom, box.right, box.top),
                                {"verdict": "allowed", "rule": marker["category"], "metal": None, "via": None,
                                 "cell": marker["cell"], "box": box})
        if marker["verdict"] == "over":
            gate["verdict"] = "over"
        if order[marker["category"]] < order[gate["rule"]]:
            gate["rule"] = marker["category"]
        kind = "via" if marker["category"][:5] in ("Ant.d", "Ant.f") else "metal"
        if marker["ratio"] is not None and (gate[kind] is None or marker["ratio"] > gate[kind]):
            gate[kind] = marker["ratio"]
    return sorted(gates.values(), key=lambda gate: -(gate["metal"] or 0.0))


def check(arguments, lines):
    os.makedirs(arguments.work, exist_ok=True)
    deck = os.path.join(arguments.work, "antenna_strict.drc")
    lyrdb = os.path.join(arguments.work, "antenna_strict.lyrdb")
    log = os.path.join(arguments.work, "klayout.log")
    if os.path.exists(lyrdb):
        os.remove(lyrdb)
    start = time.time()

    need_file(arguments.gds, "GDS")
    need_file(arguments.def_file, "DEF")
    need_file(arguments.kit_deck, "the kit's antenna deck")
    if os.path.getmtime(arguments.gds) < os.path.getmtime(arguments.def_file):
        raise CannotRun("%s is older than %s" % (arguments.gds, arguments.def_file))
    lines += check_merged(arguments.gds, arguments.top, arguments.def_file, arguments.macro) + [""]

    survey_ratio = 0.75 * arguments.limit
    derive_deck(arguments.kit_deck, deck, survey_ratio)
    run_deck(deck, arguments.gds, arguments.top, lyrdb, arguments.threads, arguments.timeout, log)
    markers = read_report(lyrdb, arguments.top, arguments.limit)
    for marker in markers:
        marker["ratio"], marker["verdict"] = judge(marker, arguments.allowance)
    seconds = time.time() - start

    # Summary
    verdicts = collections.Counter(marker["verdict"] for marker in markers)
    gates = gate_table(markers)
    over_gates = sum(1 for gate in gates if gate["verdict"] == "over")
    metal_ratios = [marker["ratio"] for marker in markers
                    if marker["verdict"] == "survey" or marker["category"][:5] in ("Ant.b", "Ant.e")]
    highest = "%.2f" % max(metal_ratios) if metal_ratios else "below %g" % survey_ratio
    lines += [
        "A marker of the cumulative metal rule (Ant.b, limit %g) fails above a ratio of %g."
        % (arguments.limit, arguments.allowance),
        "Every marker of another rule fails at the deck's own limit.",
        "",
        "%-26s %d" % ("markers over the rule", verdicts["over"]),
        "%-26s %d" % ("markers allowed", verdicts["allowed"]),
        "%-26s %d" % ("gates marked", len(gates)),
        "%-26s %d" % ("gates over the rule", over_gates),
        "%-26s %d" % ("gates at %g or more" % survey_ratio, verdicts["survey"]),
        "%-26s %s" % ("highest metal ratio", highest),
        "%-26s %.0f s, %d threads" % ("run time", seconds, arguments.threads),
        "",
    ]
    if gates:
        lines.append("A gate in a cell below the top stands for every placement of that cell.")
        lines.append("%-8s %-18s %8s %8s  %-14s %s" % ("verdict", "lowest rule", "metal", "via", "cell",
                                                         "gate in the cell's coordinates (um)"))
        for gate in gates:
            box = gate["box"]
            ratios = ["%8.1f" % gate[kind] if gate[kind] is not None else "%8s" % "-" for kind in ("metal", "via")]
            lines.append("%-8s %-18s %s %s  %-14s %.2f %.2f %.2f %.2f" % (
                gate["verdict"], gate["rule"], ratios[0], ratios[1], gate["cell"],
                box.left, box.bottom, box.right, box.top))
        lines.append("")

    passed = verdicts["over"] == 0
    summary = "antenna-check: %s %s: %d markers over the rule on %d gates" % (
        "PASS" if passed else "FAIL", arguments.top, verdicts["over"], over_gates)
    summary += ", %d allowed (%g to %g), highest ratio %s, %.0f s" % (
        verdicts["allowed"], arguments.limit, arguments.allowance, highest, seconds)
    return passed, summary


def main():
    arguments = parse_arguments()
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    lines = ["Strict antenna reading of %s (%s)" % (arguments.gds, arguments.top), ""]

    # Any fault of the check itself ends as exit code 2, apart from markers.
    try:
        passed, summary = check(arguments, lines)
        code = 0 if passed else 1
    except Exception as error:
        summary = "antenna-check: FAIL %s: cannot run, %s" % (arguments.top, error)
        code = 2
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines + [summary]) + "\n")
    print(summary)
    return code


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Collect the hand-off views of a hardened level, and read them back."""

import argparse
import csv
import fnmatch
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import threading
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_layout import read_settings
from check_spares import MIX, count_clusters, read_spare_list

LIBERTY_VIEWS = ("slow", "typ", "fast")
SESSION_SECONDS = 900
MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR|CRITICAL)\b|Warning\b|Error\b)")
# Sign-off writes its effective constraints with capacitance in fF, the kit's
# libraries and so the hand-off in pF.
SIGNOFF_LOAD_SCALE = 1000.0


class Failure(Exception):
    pass


def environment(name):
    value = os.environ.get(name)
    if value is None:
        raise Failure(f"{name} is not set; run this through make")
    return value.split()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layout_content(path, name):
    """Each cell under a layout's cell, by name, with its distinct shapes and placements.

    Shapes are taken as a set, because the top's stream holds the kit cells
    that both levels use twice over."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    cell = layout.cell(name)
    if cell is None:
        raise Failure(f"{path} holds no cell {name}")
    content = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        each = layout.cell(index)
        items = set()
        for layer in layout.layer_indexes():
            info = str(layout.get_info(layer))
            items.update(f"{info} {shape}" for shape in each.shapes(layer).each())
        items.update(f"place {place.cell.name} {place.cplx_trans} {place.a} {place.b} {place.na} {place.nb}"
                     for place in each.each_inst())
        content[each.name] = items
    return content


def same_layout(outer, macro, own):
    """Whether a macro's cell inside a level's stream is laid out as in its own stream."""
    inner = layout_content(outer, macro)
    alone = layout_content(own, macro)
    differing = sorted(name for name in set(inner) | set(alone) if inner.get(name) != alone.get(name))
    if differing:
        raise Failure(f"{macro} in {outer} differs from {own} in cells {differing[:5]}")


def load_config(path):
    """A sign-off configuration with its included files added in.

    Included files add up and none may set what another sets, as the
    sign-off command reads them, so lists are joined and tables merged."""
    path = Path(path)
    if not path.exists():
        raise Failure(f"{path} is missing")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        merge(config, load_config(name), f"{path} and {name}")
    return config


def merge(into, part, where):
    for key, value in part.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], list) and isinstance(value, list):
            into[key] = into[key] + value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, where)
        else:
            raise Failure(f"{where} both set {key}")


class Grade:
    """A speed grade of a level: its periods, sign-off configuration and run, and weight loop report."""

    def __init__(self, name, config, clock_period, register_period, runs, loop_report):
        self.name = name
        self.config_name = config
        self.config_path = Path("signoff") / f"{config}.toml"
        self.signoff = Path(runs) / config
        self.periods = {"CLK_PERIOD_NS": float(clock_period), "AXIL_PERIOD_NS": float(register_period)}
        self.loop_report = Path(loop_report) if loop_report else None
        self.config = load_config(self.config_path)
        self.modes = [mode["name"] for mode in self.config.get("mode", [])]
        if not self.modes:
            raise Failure(f"{self.config_path} names no mode")

        # The configuration's modes must time the grade's periods, which the
        # constraints take from these variables.
        self.variables = {}
        for mode in self.config["mode"]:
            variables = {key: str(value) for key, value in mode.get("vars", {}).items()}
            for key, period in self.periods.items():
                if key in variables and not math.isclose(float(variables[key]), period, abs_tol=5e-4):
                    raise Failure(f"{self.config_path} sets {key} = {variables[key]} in {mode['name']}, "
                                  f"the {name} MHz grade has {period:g} ns")
            self.variables[mode["name"]] = variables

    def spef(self, corner):
        return self.signoff / "parasitics" / f"{corner}.spef"

    def effective_sdc(self, mode, corner):
        return self.signoff / "timing" / mode / corner / "effective.sdc"

    def macro_runs(self):
        """Sign-off runs of the hardened macros that this grade's run read."""
        return [Path(macro["report"]).parent for macro in self.config.get("macro", []) if "report" in macro]


class Level:
    """A level's build, the sign-off runs of its grades and its hand-off folder.

    One layout serves every grade, so the layout, abstract, timing views,
    netlists and parasitics are handed off once, and the constraints and the
    weight loop report once for each grade. An ECO of a level keeps the
    level's name, which its files and top cell carry, and has a build folder,
    configurations and sign-off runs of its own."""

    def __init__(self, name, folder, build, grades, build_grade):
        self.name = name
        self.folder = Path(folder)
        self.build = Path(build)
        self.grades = grades
        names = [grade.name for grade in grades]
        if not grades or len(set(names)) != len(names):
            raise Failure(f"grades {' '.join(names) or 'none'}: each must be given once")
        if names.count(build_grade) != 1:
            raise Failure(f"the build grade {build_grade} is not exactly one of the grades given")
        self.built = next(grade for grade in grades if grade.name == build_grade)
        self.config = self.built.config
        self.modes = self.built.modes
        other = [grade.config_path for grade in grades if grade.modes != self.modes]
        if other:
            raise Failure(f"{' '.join(map(str, other))} name other modes than {self.built.config_path}")
        corners = {grade.name: self.signoff_corners(grade) for grade in grades}
        if len({tuple(each) for each in corners.values()}) != 1:
            raise Failure(f"{name}: the grades were timed at different corners: {corners}")
        self.corners = corners[build_grade]
        if len({grade.loop_report is None for grade in grades}) != 1:
            raise Failure(f"{name}: a weight loop report is given for some grades only")

    def signoff_corners(self, grade):
        """The corners that a grade's sign-off run timed, the same in every mode."""
        found = {}
        for mode in self.modes:
            folder = grade.signoff / "timing" / mode
            found[mode] = sorted(path.name for path in folder.glob("*") if path.is_dir())
            if not found[mode]:
                raise Failure(f"{folder} holds no corner: run make signoff first")
        if len({tuple(corners) for corners in found.values()}) != 1:
            raise Failure(f"{grade.config_name}: the modes were timed at different corners: {found}")
        corners = found[self.modes[0]]
        for view in LIBERTY_VIEWS:
            if len([corner for corner in corners if corner.startswith(view + "_")]) != 1:
                raise Failure(f"{grade.config_name}: no single sign-off corner for the {view} view among {corners}")
        return corners

    def corner_of(self, view):
        return next(corner for corner in self.corners if corner.startswith(view + "_"))

    def view_of(self, corner):
        return corner.split("_")[0]

    def libraries(self, view):
        return environment(f"LIB_{view.upper()}") + environment(f"MACRO_LIBS_{view.upper()}")

    def abstracts(self):
        return environment("TECH_LEF") + environment("SC_LEF") + environment("MACRO_LEFS")

    def sdc_name(self, mode, grade):
        return f"{self.name}_{mode}_{grade.name}.sdc"

    def files(self):
        """Hand-off files: name, view, contents, corner, mode, grade, source."""
        name = self.name
        macros = " and macros" if environment("MACRO_LEFS") else ""
        rows = [(f"{name}.gds", "gds", f"layout with the kit's cells{macros} merged", "", "", "",
                 self.build / f"{name}.gds"),
                (f"{name}.lef", "lef", "abstract", "", "", "", self.build / f"{name}.lef")]
        for view in LIBERTY_VIEWS:
            rows.append((f"{name}_{view}.lib", "liberty",
                         f"timing model, written with the {self.built.name} MHz constraints", self.corner_of(view),
                         self.modes[0], "", self.build / f"{name}_{view}.lib"))
        rows.append((f"{name}.v", "netlist", "final netlist without supply pins", "", "", "",
                     self.build / "10_final.v"))
        rows.append((f"{name}_power.v", "power", "final netlist with supply pins", "", "", "",
                     self.build / "10_final_power.v"))
        rows.append((f"{name}_spares.txt", "spares", "spare cells with their ties, clocks and places", "", "", "",
                     self.build / "10_final_spares.txt"))
        rows.append((f"{name}_scan_chains.txt", "scan", "scan chains in shift order, traced from the final netlist",
                     "", "", "", self.build / "10_final_scan_chains.txt"))
        for corner in self.corners:
            rows.append((f"{name}_{corner}.spef", "spef", "parasitics as sign-off timed them at every grade",
                         corner, "", "", self.built.spef(corner)))
        for grade in self.grades:
            for mode in self.modes:
                rows.append((self.sdc_name(mode, grade), "sdc", "constraints as read", "", mode, grade.name,
                             Path(environment("SDC_FILE")[0])))
        for grade in self.grades:
            if grade.loop_report:
                rows.append((f"{name}_weight_loop_{grade.name}.rpt", "loop",
                             "weight loop at both corners, worst paths in full", "slow fast", self.modes[0],
                             grade.name, Path(f"{grade.loop_report}.rpt")))
                rows.append((f"{name}_weight_loop_{grade.name}.txt", "loop",
                             "weight loop summary, 16 bits and exceptions", "slow fast", self.modes[0],
                             grade.name, Path(f"{grade.loop_report}.txt")))
        return rows

    def grade_of(self, name):
        return next(grade for grade in self.grades if grade.name == name)

    def hardened(self):
        """The project's own hardened macros inside the level, whose hand-off the level's reads."""
        return [macro["name"] for macro in self.config.get("macro", []) if "gds" in macro]


def run_session(tool, script, settings, log, threads=1):
    """Run one OpenROAD or OpenSTA session and return its 'handoff' lines and messages."""
    command = [tool, "-no_splash", "-exit", str(script)]
    if tool == "openroad":
        command[1:1] = ["-threads", str(threads)]
    env = dict(os.environ, **{key: " ".join(map(str, value)) if isinstance(value, (list, tuple)) else str(value)
                              for key, value in settings.items()})
    try:
        result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"{tool} did not finish in {SESSION_SECONDS} s, see {log}")
    Path(log).write_text(result.stdout)
    lines = result.stdout.splitlines()
    facts = [line.split()[1:] for line in lines if line.startswith("handoff ")]
    messages = [line.strip() for line in lines if MESSAGE.match(line)]
    if result.returncode != 0 or ["end"] not in facts:
        last = messages[-1] if messages else (lines[-1] if lines else "no output")
        raise Failure(f"{tool} stopped ({last}), see {log}")
    return facts, messages


def signoff_verdict(report):
    failed = [name for name, check in report.get("checks", {}).items()
              if isinstance(check, dict) and check.get("status") == "fail"]
    return report["verdict"] + (f" (failed: {', '.join(failed)})" if failed else "")


def git_state():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    changes = [line for line in status.splitlines() if line.strip()]
    tree = f"{len(changes)} uncommitted changes" if changes else "clean"
    return commit, tree


def spef_digest(path):
    """SHA-256 of a SPEF file without its *DATE line, which each extraction writes anew."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def judge_loop(level, grade, path):
    """A grade's weight loop summary or full report, held to the layout, runs and period at hand."""
    text = Path(path).read_text()
    layout = level.build / "10_final.def"
    if f"judged {layout} {sha256(layout)[:12]}" not in text:
        raise Failure(f"{path} is not of the present {layout}: run make GRADE={grade.name} loop-report")
    runs = set(re.findall(r"^Run:\s+(\S+) \(", text, re.M))
    wanted = {str(grade.signoff)} | {str(run) for run in grade.macro_runs()}
    if runs != wanted:
        raise Failure(f"{path} names the runs {' '.join(sorted(runs))}, the {grade.name} MHz grade's are "
                      f"{' '.join(sorted(wanted))}: run make GRADE={grade.name} loop-report")
    periods = set(re.findall(r"every capture one period \(([\d.]+) ns\)", text))
    clock = grade.periods["CLK_PERIOD_NS"]
    if not periods or not all(same_period(float(period), clock) for period in periods):
        raise Failure(f"{path} times the loop at {' '.join(sorted(periods)) or 'no'} ns, "
                      f"the {grade.name} MHz grade at {clock:g} ns")
    if re.search(r"^FAIL", text, re.M):
        raise Failure(f"{path} holds a FAIL line")
    return text


def signoff_report(level, grade):
    """A grade's sign-off report, once it is clear that the run judged the files at hand."""
    report_path = grade.signoff / "report.json"
    if not report_path.exists():
        raise Failure(f"{report_path} is missing: run make signoff first")
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("name") != grade.config_name:
        raise Failure(f"{report_path} is a run of {report.get('name')}, not of {grade.config_name}")

    # Every file that sign-off read must be the one at hand. A macro's stream
    # is written with a new time stamp each time, so it passes when it is
    # laid out as the macro in the level's own signed-off stream.
    changed = [path for path, digest in report["inputs"].items()
               if not Path(path).exists() or sha256(path) != digest]
    own_gds = grade.config.get("files", {}).get("gds")
    if own_gds != str(level.build / f"{level.name}.gds") or own_gds not in report["inputs"]:
        raise Failure(f"{report_path} does not record {level.build / f'{level.name}.gds'}: run make signoff first")
    for macro in grade.config.get("macro", []):
        if macro.get("gds") in changed and own_gds not in changed and Path(macro["gds"]).exists():
            same_layout(own_gds, macro["name"], macro["gds"])
            changed.remove(macro["gds"])
            print(f"handoff {level.name}: {macro['gds']} is newer than {grade.config_name}'s, "
                  f"laid out as {macro['name']} in {own_gds}")
    if changed:
        raise Failure(f"{grade.config_name}: changed since its sign-off run: {' '.join(changed)}: "
                      f"run make signoff first")

    # The report is written last, so parasitics newer than it come from a
    # run that has not finished.
    for corner in level.corners:
        spef = grade.spef(corner)
        if not spef.exists():
            raise Failure(f"{spef} is missing: run make signoff first")
        if spef.stat().st_mtime > report_path.stat().st_mtime:
            raise Failure(f"{spef} is newer than {report_path}: wait for the sign-off run to finish")
    return report


# Collect

def collect(level, logs):
    reports = {grade.name: signoff_report(level, grade) for grade in level.grades}

    # The runs of every grade extract the same layout. Their parasitics must
    # agree but for the date, and the build grade's go out for all.
    for corner in level.corners:
        handed = spef_digest(level.built.spef(corner))
        differing = [str(grade.spef(corner)) for grade in level.grades if spef_digest(grade.spef(corner)) != handed]
        if differing:
            raise Failure(f"{level.built.spef(corner)} and {' '.join(differing)} hold different parasitics: "
                          f"run make signoff again")

    final = level.build / "10_final.odb"
    for name, view, _, _, _, grade_name, source in level.files():
        if view == "sdc":
            continue
        if not source.exists() or source.stat().st_size == 0:
            hint = f": run make GRADE={grade_name} loop-report" if view == "loop" else ""
            raise Failure(f"{source} is missing or empty{hint}")
        if view in ("lef", "liberty", "netlist", "power", "spares", "scan") and \
                source.stat().st_mtime < final.stat().st_mtime:
            raise Failure(f"{source} is older than {final}")
        if view == "loop":
            judge_loop(level, level.grade_of(grade_name), source)

    if level.folder.exists():
        shutil.rmtree(level.folder)
    level.folder.mkdir(parents=True)
    commit, tree = git_state()
    verdicts = {f"signoff_{grade.name}": f"{grade.config_name} {signoff_verdict(reports[grade.name])}"
                for grade in level.grades}
    rows = []
    for name, view, contents, corner, mode, grade_name, source in level.files():
        target = level.folder / name
        if view == "sdc":
            grade = level.grade_of(grade_name)
            write_sdc(level, grade, mode, target, Path(logs) / f"sdc_{mode}_{grade.name}.log")
        else:
            shutil.copyfile(source, target)
        rows.append({"file": name, "view": view, "contents": contents, "corner": corner, "mode": mode,
                     "grade": grade_name, "bytes": target.stat().st_size, "sha256": sha256(target),
                     "source": str(source), "commit": commit, "tree": tree, **verdicts})

    with open(level.folder / "MANIFEST.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"handoff {level.name}: {len(rows)} files in {level.folder}, commit {commit[:12]}, tree "
          f"{'clean' if tree == 'clean' else 'not clean'}, sign-off {', '.join(verdicts.values())}")


def write_sdc(level, grade, mode, target, log):
    """One mode's constraints at one grade, in a session that holds that grade's periods and parasitics."""
    settings = dict(grade.periods)
    settings.update(grade.variables[mode])
    settings.update({"HANDOFF_CORNERS": level.corners, "HANDOFF_LEFS": level.abstracts(),
                     "HANDOFF_DEF": level.build / "10_final.def", "HANDOFF_MODE": mode, "HANDOFF_FILE": target})
    for corner in level.corners:
        settings[f"HANDOFF_LIBS_{corner}"] = level.libraries(level.view_of(corner))
        settings[f"HANDOFF_SPEF_{corner}"] = grade.spef(corner)
    facts, messages = run_session("openroad", "scripts/handoff_sdc.tcl", settings, log,
                                  threads=os.environ.get("THREADS", "4"))
    if messages:
        raise Failure(f"writing {target.name}: {messages[0]}")
    if mode == level.modes[0]:
        wrong = {clock: period for clock, period in clock_periods(facts).items()
                 if not same_period(period, expected_period(grade, clock))}
        if wrong:
            raise Failure(f"writing {target.name}: clock periods {wrong}, not the {grade.name} MHz grade's")


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|/\*.*?\*/|\\\n)
  | (?P<group>[\w.]+)\s*\((?P<group_args>[^)]*)\)\s*\{
  | (?P<complex>[\w.]+)\s*\((?P<complex_args>[^)]*)\)\s*;?
  | (?P<simple>[\w.]+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;
  | (?P<close>\})
""", re.S | re.X)
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def read_liberty(path):
    """Cells and pins of a Liberty file, each pin with its attributes and timing groups."""
    text = Path(path).read_text()
    root = {"kind": "file", "name": "", "attributes": {}, "children": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: cannot parse '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group("group"):
            group = {"kind": match.group("group"), "name": match.group("group_args").strip().strip('"'),
                     "attributes": {}, "children": [], "values": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group("complex"):
            if match.group("complex") == "values":
                numbers = re.findall(r"[^\s,\"\\]+", match.group("complex_args"))
                stack[-1]["values"].extend(float(number) for number in numbers)
        elif match.group("simple"):
            stack[-1]["attributes"][match.group("simple")] = match.group("value").strip('"')
        elif match.group("close"):
            if len(stack) == 1:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
    if len(stack) != 1:
        raise Failure(f"{path}: ends inside a group")

    cells = [group for library in root["children"] for group in library["children"] if group["kind"] == "cell"]
    result = {}
    for cell in cells:
        pins = {}
        for child in cell["children"]:
            members = child["children"] if child["kind"] == "bus" else [child]
            for pin in members:
                if pin["kind"] != "pin":
                    continue
                attributes = dict(child["attributes"], **pin["attributes"]) if child is not pin else pin["attributes"]
                arcs = []
                for timing in pin["children"]:
                    if timing["kind"] != "timing":
                        continue
                    values = [value for table in timing["children"] if table["kind"] in TABLES
                              for value in table["values"]]
                    arcs.append((timing["attributes"].get("related_pin", ""),
                                 timing["attributes"].get("timing_type", "combinational"), values))
                pins[pin["name"]] = {"direction": attributes.get("direction", ""),
                                     "clock": attributes.get("clock", "false") == "true", "arcs": arcs}
        result[cell["name"]] = pins
    return result


def judge_liberty(level, path, ports, clocks, exempt):
    """Structure and values of the timing arcs. Returns the latest clock to output and a summary."""
    cells = read_liberty(path)
    if list(cells) != [level.name]:
        raise Failure(f"cells {sorted(cells)}, not {level.name} alone")
    pins = cells[level.name]
    directions = {name: pin["direction"] for name, pin in pins.items()}
    if directions != ports:
        missing = sorted(set(ports) - set(directions))
        extra = sorted(set(directions) - set(ports))
        turned = sorted(name for name in set(ports) & set(directions) if ports[name] != directions[name])
        raise Failure(f"pins differ from the netlist: missing {missing[:5]}, extra {extra[:5]}, direction {turned[:5]}")
    clock_pins = sorted(name for name, pin in pins.items() if pin["clock"])
    if clock_pins != sorted(clocks):
        raise Failure(f"clock pins {clock_pins}, the constraints clock {sorted(clocks)}")

    latest = {}
    checked = 0
    for name, pin in pins.items():
        for related, kind, values in pin["arcs"]:
            if not values or not all(math.isfinite(value) for value in values):
                raise Failure(f"{name}: {kind} arc without finite values")
            if related and related not in clock_pins:
                raise Failure(f"{name}: {kind} arc from {related}, which is no clock")
        clocked = [(related, kind, values) for related, kind, values in pin["arcs"] if related in clock_pins]
        if name in clock_pins or name in exempt:
            continue
        if pin["direction"] == "output":
            delays = [value for related, kind, values in clocked if kind in ("rising_edge", "falling_edge")
                      for value in values]
            if not delays:
                raise Failure(f"output {name} has no arc from a clock")
            if min(delays) <= 0:
                raise Failure(f"output {name} has a clock to output delay of {min(delays)} ns")
            latest[name] = max(delays)
        else:
            kinds = {kind.split("_")[0] for related, kind, values in clocked}
            if not {"setup", "hold"} <= kinds:
                raise Failure(f"input {name} lacks a setup or hold arc to a clock ({sorted(kinds)})")
            checked += 1
    summary = (f"{len(pins)} pins as in the netlist, clocks {' '.join(clock_pins)}, {len(latest)} outputs "
               f"timed from a clock (latest {max(latest.values(), default=0):.3f} ns), {checked} inputs with setup "
               f"and hold, {len(exempt & set(pins))} held or unread inputs without")
    return latest, summary


# Read-back

def netlist_ports(path, top):
    """Port bits of the top module and their direction, from the netlist's declarations."""
    text = Path(path).read_text()
    module = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not module:
        raise Failure(f"{path} holds no module {top}")
    ports = {}
    declared = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                module.group(1), re.M):
        declared.append((direction, msb, lsb, name))
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise Failure(f"{path}: no port declarations in {top}")
    return ports, declared


def write_wrapper(path, top, declared):
    lines = ["module handoff_wrapper ("]
    lines.append(",\n".join(f"    {name}" for _, _, _, name in declared))
    lines.append(");")
    for direction, msb, lsb, name in declared:
        lines.append(f"    {direction} {'[%s:%s] ' % (msb, lsb) if msb else ''}{name};")
    lines.append(f"    {top} block (")
    lines.append(",\n".join(f"        .{name}({name})" for _, _, _, name in declared))
    lines.append("    );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def die_area(path):
    with open(path) as handle:
        head = handle.read(1 << 16)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
    if not units or not die:
        raise Failure(f"{path}: no DIEAREA")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in die.groups())
    return round(x1 - x0, 3), round(y1 - y0, 3)


def sdc_clocks(path):
    """Clock ports and periods, and the ports held by case analysis, of a written SDC."""
    text = Path(path).read_text()
    clocks = {port: float(period) for period, port in
              re.findall(r"create_clock -name \S+ -period ([\d.]+) .*\[get_ports \{([^}]+)\}\]", text)}
    held = set(re.findall(r"set_case_analysis \d \[get_ports \{([^}]+)\}\]", text))
    return clocks, held


def clock_periods(facts):
    return {fact[1]: float(fact[2]) for fact in facts if fact[0] == "clock"}


def expected_period(grade, clock):
    """A clock's functional period at a grade, None for a clock that no grade names."""
    variable = {"clk": "CLK_PERIOD_NS", "s_axil_aclk": "AXIL_PERIOD_NS"}.get(clock)
    return grade.periods[variable] if variable else None


def same_period(first, second):
    return first is not None and second is not None and math.isclose(first, second, abs_tol=5e-4)


def sdc_statements(path, load_scale=1.0):
    """Statements of a written SDC, with the reference register taken out and loads in library units."""
    text = Path(path).read_text().replace("\\\n", " ")
    statements = []
    for line in text.splitlines():
        line = " ".join(line.split())
        if not line or line.startswith("#"):
            continue
        line = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin REGISTER", line)
        load = re.match(r"(set_load -pin_load )([\d.]+)( .*)", line)
        if load:
            line = f"{load.group(1)}{float(load.group(2)) / load_scale:.6f}{load.group(3)}"
        statements.append(line)
    return sorted(statements)


class Check:
    def __init__(self, level, logs, jobs, macros, scan_resets, scan_limit):
        self.level = level
        self.macros = Path(macros)
        self.scan_resets = scan_resets
        self.scan_limit = scan_limit
        self.logs = Path(logs)
        self.jobs = jobs
        self.results = []
        self.lock = threading.Lock()
        self.netlist = level.folder / f"{level.name}.v"
        self.func_sdc = level.folder / level.sdc_name(level.modes[0], level.built)
        self.ports = None
        self.declared = None
        self.instances = None

    def record(self, view, label, work):
        try:
            detail = work()
            verdict = "PASS"
        except Failure as failure:
            detail, verdict = str(failure), "FAIL"
        except Exception as error:
            detail, verdict = f"{type(error).__name__}: {error}", "FAIL"
        line = f"{verdict} {self.level.name} {view}{' ' + label if label else ''}: {detail}"
        with self.lock:
            print(line, flush=True)
            self.results.append(verdict)

    def need(self, name):
        path = self.level.folder / name
        if not path.exists():
            raise Failure(f"{name} is missing")
        if path.stat().st_size == 0:
            raise Failure(f"{name} is empty")
        return path

    def session(self, tool, view, path, log_name, expected=(), **settings):
        base = {"HANDOFF_VIEW": view, "HANDOFF_TOP": self.level.name, "HANDOFF_FILE": path}
        facts, messages = run_session(tool, "scripts/handoff_read.tcl", dict(base, **settings),
                                      self.logs / f"{log_name}.log")
        messages = [message for message in messages if not any(f"[WARNING {code}]" in message for code in expected)]
        if messages:
            raise Failure(f"{len(messages)} warnings or errors, first: {messages[0]}")
        return facts

    def reference_ports(self):
        if self.ports is None:
            self.ports, self.declared = netlist_ports(self.need(self.netlist.name), self.level.name)
        return self.ports

    # Views

    def signoff(self, grade):
        path = grade.signoff / "report.json"
        if not path.exists():
            raise Failure(f"{path} is missing: run make signoff first")
        with open(path) as handle:
            report = json.load(handle)
        if report.get("name") != grade.config_name:
            raise Failure(f"{path} is a run of {report.get('name')}, not of {grade.config_name}")
        verdict = signoff_verdict(report)
        if not verdict.startswith("PASS"):
            raise Failure(f"{grade.config_name} ended {verdict}")
        return f"SIGNOFF PASS {grade.config_name}"

    def manifest(self):
        path = self.need("MANIFEST.csv")
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
        expected = {name for name, *_ in self.level.files()}
        listed = {row["file"] for row in rows}
        present = {entry.name for entry in self.level.folder.iterdir()} - {"MANIFEST.csv"}
        if listed != expected or present != expected:
            raise Failure(f"listed but not expected {sorted(listed - expected)}, expected but not listed "
                          f"{sorted(expected - listed)}, present but not listed {sorted(present - listed)}, "
                          f"listed but absent {sorted(listed - present)}")
        mismatched = [row["file"] for row in rows if sha256(self.level.folder / row["file"]) != row["sha256"]]
        if mismatched:
            raise Failure(f"sha256 differs for {' '.join(mismatched)}")

        # Each grade's column names its configuration and a passing verdict.
        verdicts = set()
        for grade in self.level.grades:
            column = f"signoff_{grade.name}"
            values = {row.get(column) for row in rows}
            if values != {f"{grade.config_name} PASS"}:
                raise Failure(f"{column} reads {sorted(map(str, values))}, not {grade.config_name} PASS")
            verdicts.update(values)
        graded = {(row["file"], row["grade"]) for row in rows}
        expected_grades = {(name, grade) for name, _, _, _, _, grade, _ in self.level.files()}
        if graded != expected_grades:
            raise Failure(f"files under another grade: {sorted(graded ^ expected_grades)[:4]}")
        commits = {row["commit"] for row in rows}
        return (f"{len(rows)} files, every sha256 matches, commit {' '.join(commit[:12] for commit in commits)}, "
                f"{', '.join(sorted(verdicts))}")

    def gds(self):
        import klayout.db

        path = self.need(f"{self.level.name}.gds")
        layout = klayout.db.Layout()
        layout.read(str(path))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [self.level.name]:
            raise Failure(f"top cells {tops}")
        top = layout.top_cell()
        problems = []
        box = top.dbbox()
        size = (round(box.width(), 3), round(box.height(), 3))
        die = die_area(self.level.build / "10_final.def")
        if size != die or (box.left, box.bottom) != (0, 0):
            problems.append(f"shapes reach {box}, outside the die of {die[0]} x {die[1]} um from the origin")
        used = {layout.cell(index).name for index in top.called_cells()}
        macros = os.environ.get("MACRO_NAMES", "").split()
        missing = [name for name in macros if name not in used]
        if missing:
            problems.append(f"macros not in the layout: {missing}")

        # A hardened macro of the project must be the one handed off with it.
        hardened = self.level.hardened()
        for name in hardened:
            try:
                same_layout(path, name, self.macros / name / f"{name}.gds")
            except Failure as failure:
                problems.append(str(failure))
        if problems:
            raise Failure("; ".join(problems))
        return (f"one top cell {self.level.name}, {size[0]} x {size[1]} um as the die, {layout.cells()} cells"
                + (f", macros {' '.join(macros)} inside" if macros else "")
                + (f", {' '.join(hardened)} laid out as its own hand-off" if hardened else ""))

    def lef(self):
        path = self.need(f"{self.level.name}.lef")
        facts = self.session("openroad", "lef", path, "lef", HANDOFF_LEFS=self.level.abstracts())
        macro = next(fact for fact in facts if fact[0] == "macro")
        pins = {fact[1]: fact[2:] for fact in facts if fact[0] == "pin"}
        size = (round(float(macro[2]), 3), round(float(macro[3]), 3))
        if macro[1] != "BLOCK":
            raise Failure(f"class {macro[1]}, not BLOCK")
        die = die_area(self.level.build / "10_final.def")
        if size != die:
            raise Failure(f"size {size}, the die is {die}")
        signal = {name: kind[0].lower() for name, kind in pins.items() if kind[1] == "SIGNAL"}
        supply = {name: kind[1] for name, kind in pins.items() if kind[1] in ("POWER", "GROUND")}
        if signal != self.reference_ports():
            raise Failure(f"signal pins differ from the netlist: missing {sorted(set(self.ports) - set(signal))[:5]}, "
                          f"extra {sorted(set(signal) - set(self.ports))[:5]}")
        if sorted(supply.values()) != ["GROUND", "POWER"]:
            raise Failure(f"supply pins {supply}")
        shapeless = [name for name, kind in pins.items() if int(kind[2]) == 0]
        if shapeless:
            raise Failure(f"pins without shapes: {shapeless[:5]}")
        outside = [name for name, kind in pins.items()
                   if not (0 <= float(kind[3]) and 0 <= float(kind[4])
                           and float(kind[5]) <= size[0] and float(kind[6]) <= size[1])]
        if outside:
            raise Failure(f"{len(outside)} pins reach outside the outline, first {outside[0]} at "
                          f"({', '.join(pins[outside[0]][3:])}) um")
        return (f"BLOCK {size[0]} x {size[1]} um as the die, {len(signal)} signal pins as in the netlist, "
                f"supplies {' '.join(sorted(supply))}")

    def liberty(self, view):
        path = self.need(f"{self.level.name}_{view}.lib")
        ports = self.reference_ports()
        wrapper = self.logs / f"wrapper_{view}.v"
        write_wrapper(wrapper, self.level.name, self.declared)
        lefs = self.level.abstracts() + [self.level.folder / f"{self.level.name}.lef"]
        facts = self.session("openroad", "liberty", path, f"liberty_{view}", HANDOFF_LEFS=lefs,
                             HANDOFF_WRAPPER=wrapper)
        cells = next(int(fact[1]) for fact in facts if fact[0] == "cells")
        unlinked = [fact[1] for fact in facts if fact[0] == "unlinked"]
        linked = next(int(fact[1]) for fact in facts if fact[0] == "linked")
        if cells != 1:
            raise Failure(f"{cells} cells named {self.level.name}")
        if unlinked or linked != len(ports):
            raise Failure(f"wrapper linked {linked} of {len(ports)} pins, without a timing view: {unlinked[:5]}")
        clocks, held = sdc_clocks(self.need(self.func_sdc.name))
        unread = [pattern for allowed in self.level.config.get("allow", []) if allowed.get("what") == "unread_input"
                  for pattern in allowed.get("names", [])]
        exempt = held | {name for name in ports for pattern in unread
                         if name == pattern or name.startswith(pattern + "[") or fnmatch.fnmatchcase(name, pattern)}
        latest, summary = judge_liberty(self.level, path, ports, clocks, exempt)
        self.latest[view] = latest
        return f"linked in a wrapper, {summary}"

    def corner_order(self):
        if set(self.latest) != set(LIBERTY_VIEWS):
            raise Failure("not every corner's view was read")
        slow, typ, fast = (self.latest[view] for view in LIBERTY_VIEWS)
        wrong = [name for name in slow if not slow[name] > typ.get(name, math.inf) > fast.get(name, math.inf)]
        if wrong:
            raise Failure(f"clock to output not slow > typ > fast at {wrong[:5]}")
        return f"clock to output slow > typ > fast at all {len(slow)} outputs"

    def netlist_view(self):
        facts = self.session("sta", "netlist", self.need(self.netlist.name), "netlist",
                             HANDOFF_LIBS=self.level.libraries("slow"))
        ports = {fact[1]: fact[2] for fact in facts if fact[0] == "port"}
        if ports != self.reference_ports():
            raise Failure("linked ports differ from the declarations")
        self.instances = next(int(fact[1]) for fact in facts if fact[0] == "instances")
        return f"linked, {len(ports)} ports, {self.instances} instances"

    def power(self):
        path = self.need(f"{self.level.name}_power.v")
        # The timing views name no supply pins, so the netlist is read
        # against the abstracts alone, and every cell then lacks its view.
        facts = self.session("openroad", "power", path, "power", expected=["ORD-2011"],
                             HANDOFF_LEFS=self.level.abstracts())
        ports = {fact[1] for fact in facts if fact[0] == "port"}
        misconnected = [fact[1:] for fact in facts if fact[0] == "misconnected"]
        instances = next(int(fact[1]) for fact in facts if fact[0] == "instances")
        supply_pins = next(int(fact[1]) for fact in facts if fact[0] == "supply_pins")
        if ports != set(self.reference_ports()) | {"VDD", "VSS"}:
            differing = sorted(ports ^ (set(self.ports) | {"VDD", "VSS"}))
            raise Failure(f"ports differ from the netlist's and VDD, VSS: {differing[:5]}")
        if misconnected:
            raise Failure(f"{len(misconnected)} supply pins off their net, first {misconnected[0]}")
        if self.instances is not None and instances != self.instances:
            raise Failure(f"{instances} instances, the netlist without supplies has {self.instances}")
        if supply_pins < 2 * instances:
            raise Failure(f"{supply_pins} supply pins on {instances} instances")
        return f"linked, {instances} instances, all {supply_pins} supply pins on VDD or VSS"

    def spef(self, corner):
        path = self.need(f"{self.level.name}_{corner}.spef")
        facts = self.session("sta", "spef", path, f"spef_{corner}", HANDOFF_NETLIST=self.need(self.netlist.name),
                             HANDOFF_LIBS=self.level.libraries(self.level.view_of(corner)))
        report = " ".join(" ".join(fact[1:]) for fact in facts if fact[0] == "report")
        counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", report)
        if [kind for _, kind in counts] != ["unannotated", "partially unannotated"]:
            raise Failure("cannot read report_parasitic_annotation")
        unannotated, partial = (int(count) for count, _ in counts)
        loads = {fact[1]: fact[2] for fact in facts if fact[0] == "loads"}
        # A spare cell's open output has no net at all ("none").
        loaded = [name for name, count in loads.items() if count not in ("0", "none")]
        if partial or loaded or len(loads) != unannotated:
            raise Failure(f"{unannotated} unannotated drivers ({len(loaded)} with loads, first {loaded[:3]}), "
                          f"{partial} partially annotated")
        return f"every driver with a load annotated, {unannotated} drivers without a load or a net have no wire"

    def spares(self):
        path = self.need(f"{self.level.name}_spares.txt")
        spares = read_spare_list(path)
        if spares.unparsed:
            raise Failure(f"{len(spares.unparsed)} lines not read, first {spares.unparsed[0]}")
        database = str(self.level.build / "10_final.odb")
        if spares.header.get("level") != self.level.name or spares.header.get("database") != database:
            raise Failure(f"a list of {spares.header.get('level')} from {spares.header.get('database')}, "
                          f"not of {self.level.name} from {database}")
        # The level's settings, with a derivative's read over them
        configs = self.level.configs or [Path("flow") / self.level.name / "config.mk"]
        settings = {}
        for config in configs:
            settings.update(read_settings(config))
        config = " over ".join(str(config) for config in reversed(configs))
        problems, found = count_clusters(spares, settings)
        problems += [f"{cluster} holds {len(members)} cells" for cluster, members in spares.clusters().items()
                     if len(members) != len(MIX)]
        if problems:
            raise Failure(f"{len(problems)} problems, first: {problems[0]}")
        return (f"{len(spares.cells)} cells in {sum(found.values())} clusters "
                f"({', '.join(f'{site} {count}' for site, count in sorted(found.items()))}) as {config} sets")

    def scan_chains(self):
        path = self.need(f"{self.level.name}_scan_chains.txt")
        netlists = [self.need(self.netlist.name)] + [self.macros / name / f"{name}.v" for name in self.level.hardened()]
        missing = [str(netlist) for netlist in netlists if not netlist.exists()]
        if missing:
            raise Failure(f"{' '.join(missing)} missing")

        # The hand-off netlists are traced again as the list was traced from
        # the build's, and the two must agree line for line.
        traced = self.logs / "scan_chains.txt"
        log = self.logs / "scan_chains.log"
        traced.unlink(missing_ok=True)
        command = [sys.executable, "scripts/chains.py", "--top", self.level.name, "--limit", str(self.scan_limit),
                   "--resets", *self.scan_resets, "--chain-list", str(traced)]
        for netlist in netlists:
            command += ["--netlist", str(netlist)]
        for library in self.level.libraries("slow"):
            command += ["--liberty", library]
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            raise Failure(f"the chain tracer did not finish in {SESSION_SECONDS} s")
        log.write_text(result.stdout)
        if result.returncode != 0 or not traced.exists():
            lines = result.stdout.splitlines()
            errors = [line for line in lines if line.startswith("error")]
            raise Failure(f"the chain tracer failed ({(errors or lines or ['no output'])[0]}), see {log}")

        handed = path.read_text().splitlines()
        again = traced.read_text().splitlines()
        names = " ".join(netlist.name for netlist in netlists)
        if handed != again:
            line = next((index for index, (first, second) in enumerate(zip(handed, again)) if first != second),
                        min(len(handed), len(again)))
            ours = handed[line] if line < len(handed) else "the end of the file"
            theirs = again[line] if line < len(again) else "the end of the file"
            heading = next((text for text in reversed(again[:line + 1]) if text.startswith("chain ")), "")
            within = f" (chain {heading.split()[1]})" if heading else ""
            raise Failure(f"line {line + 1}{within} reads '{ours}' where the chains traced again from {names} give "
                          f"'{theirs}'")
        lengths = [int(line.split()[5]) for line in again if line.startswith("chain ")]
        if not lengths:
            raise Failure("no chain")
        return (f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flip-flops, {sum(lengths)} in all, "
                f"the same line for line as traced again from {names}")

    def sdc(self, mode, grade):
        path = self.need(self.level.sdc_name(mode, grade))
        facts = self.session("sta", "sdc", path, f"sdc_{mode}_{grade.name}",
                             HANDOFF_NETLIST=self.need(self.netlist.name), HANDOFF_LIBS=self.level.libraries("slow"))
        clocks = clock_periods(facts)
        setup = next(" ".join(fact[1:]) for fact in facts if fact[0] == "check_setup")
        if not clocks:
            raise Failure("no clock")
        if setup:
            raise Failure(f"check_setup: {setup[:120]}")
        if mode == self.level.modes[0]:
            wrong = {clock: period for clock, period in clocks.items()
                     if not same_period(period, expected_period(grade, clock))}
            if wrong:
                raise Failure(f"clock periods {wrong}, not those of the {grade.name} MHz grade")
        ours = sdc_statements(path)
        for corner in self.level.corners:
            effective = grade.effective_sdc(mode, corner)
            if not effective.exists():
                raise Failure(f"{effective} is missing: run make signoff first")
            if sdc_statements(effective, SIGNOFF_LOAD_SCALE) != ours:
                raise Failure(f"differs from {effective} by more than the reference register")
        periods = " ".join(f"{clock} {period:g} ns" for clock, period in clocks.items())
        return (f"no warning, check_setup clean, {periods}, {len(ours)} statements as {grade.config_name}'s at "
                f"{len(self.level.corners)} corners but for the reference register")

    def loop(self, name, grade):
        text = judge_loop(self.level, grade, self.need(name))
        passed = len(re.findall(r"^PASS ", text, re.M))
        if passed == 0:
            raise Failure("no PASS line")
        summary = f"{passed} PASS lines, no FAIL, of {grade.config_name} at {grade.periods['CLK_PERIOD_NS']:g} ns"
        if name.endswith(".txt"):
            return summary
        paths = text.count("Startpoint:")
        if paths == 0 or "slack" not in text:
            raise Failure("no timing path in the report")
        return f"{summary}, {paths} paths"

    def run(self):
        self.logs.mkdir(parents=True, exist_ok=True)
        self.latest = {}
        for grade in self.level.grades:
            self.record("signoff", grade.name, lambda grade=grade: self.signoff(grade))
        self.record("manifest", "", self.manifest)
        self.record("netlist", "", self.netlist_view)
        work = [("gds", "", self.gds), ("lef", "", self.lef), ("power", "", self.power), ("spares", "", self.spares),
                ("scan", "", self.scan_chains)]
        work += [("liberty", view, lambda view=view: self.liberty(view)) for view in LIBERTY_VIEWS]
        work += [("spef", corner, lambda corner=corner: self.spef(corner)) for corner in self.level.corners]
        work += [("sdc", f"{mode} {grade.name}", lambda mode=mode, grade=grade: self.sdc(mode, grade))
                 for grade in self.level.grades for mode in self.level.modes]
        work += [("loop", f"{name.rsplit('.', 1)[1]} {grade}",
                  lambda name=name, grade=grade: self.loop(name, self.level.grade_of(grade)))
                 for name, view, _, _, _, grade, _ in self.level.files() if view == "loop"]
        with ThreadPoolExecutor(self.jobs) as pool:
            list(pool.map(lambda item: self.record(*item), work))
        self.record("liberty", "corners", self.corner_order)
        passed = self.results.count("PASS")
        print(f"handoff-check {self.level.name}: {passed} passed, {len(self.results) - passed} failed")
        return passed == len(self.results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["collect", "check"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--macros", default="build/handoff", help="the hand-off folders of hardened macros")
    parser.add_argument("--build", help="the level's build folder, build/LEVEL by default")
    parser.add_argument("--grade", nargs=4, action="append", required=True,
                        metavar=("MHZ", "CONFIG", "CLK_NS", "AXIL_NS"),
                        help="a speed grade: its name, sign-off configuration and functional periods")
    parser.add_argument("--build-grade", required=True, help="the grade whose constraints built the layout")
    parser.add_argument("--runs", default="build/signoff", help="the folder of the sign-off runs")
    parser.add_argument("--loop-report", nargs=2, action="append", default=[], metavar=("MHZ", "REPORT"),
                        help="a grade's weight loop report without .txt and .rpt, handed off with the level")
    parser.add_argument("--scan-resets", nargs="+", required=True, help="reset ports, for tracing the chains again")
    parser.add_argument("--scan-limit", type=int, required=True, help="most flip-flops a chain may hold")
    parser.add_argument("--config", action="append", default=[],
                        help="a settings file of the level, later ones over earlier; flow/LEVEL/config.mk by default")
    args = parser.parse_args()
    try:
        reports = dict(args.loop_report)
        unknown = set(reports) - {grade for grade, *_ in args.grade}
        if unknown:
            raise Failure(f"weight loop reports of grades not given: {' '.join(sorted(unknown))}")
        grades = [Grade(name, config, clock, register, args.runs, reports.get(name))
                  for name, config, clock, register in args.grade]
        level = Level(args.level, args.dir, args.build or f"build/{args.level}", grades, args.build_grade)
        level.configs = [Path(config) for config in args.config]
        Path(args.logs).mkdir(parents=True, exist_ok=True)
        if args.action == "collect":
            collect(level, args.logs)
            return 0
        check = Check(level, args.logs, args.jobs, args.macros, args.scan_resets, args.scan_limit)
        return 0 if check.run() else 1
    except Failure as failure:
        print(f"FAIL {args.level} {args.action}: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

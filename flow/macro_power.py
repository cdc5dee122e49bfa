#!/usr/bin/env python3
# ============================================================================
# macro_power.py: power by part in the workload, the SRAM macros' share, and
# the macros' power worked out from their Liberty
# ============================================================================
# Usage: macro_power.py [--out FILE] [--title TEXT] [--released LEVEL=RECORD]
#                       LEVEL=SIGNOFF_DIR [LEVEL=SIGNOFF_DIR ...]
#
# Each SIGNOFF_DIR is the sign-off command's output folder for one level,
# after a run that included its power group. Read from it:
#   report.json           figures power_mw and workload_ns (the workload run's
#                         length, over which the activity is measured), and
#                         the group figures if present
#   power/instances.tsv   internal, switching and leakage power of each
#                         instance in the workload (watts)
#   power/power.tcl       the Liberty files that the power run read; the
#                         standard cells' file names the corner
#   activity/activity.tcl toggle rate (transitions per second) and duty of
#                         every pin in the workload
#   activity/run.log      the workload run's clk period and cycle count
# and, for each macro type of instances.tsv, the kit's Liberty at that corner:
# $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/<macro>_<corner>.lib.
#
# Prints, for each level: the power by part (macros by type; standard cells
# by class as far as instance names tell: clock tree buffers, clock gates,
# registers, buffers and delay cells that the flow inserted, spare cells,
# other cells), each part's difference from the first level, the Liberty's
# energies of each macro type, and for each macro instance its accesses in
# the workload and its internal power computed from the Liberty in two ways:
#   rule:        each internal_power group of each pin charges the mean of
#                its rise and fall energy on every transition of the pin,
#                times the probability of its 'when' condition, with the
#                pins of the condition taken as independent, each high for
#                its duty. This is how OpenSTA weighs a conditional group of
#                an input pin (Power::findInputInternalPower); it should give
#                instances.tsv's internal power.
#   per access:  the clock pins charge the Liberty's energy of a write on
#                each write cycle and of a read on each read cycle, a port's
#                write and read enables never being high in the same cycle;
#                other pins as in the rule.
# The number of write (read) cycles is the enable's duty times the clock
# pin's rising edges in the run (its toggle rate / 2 times workload_ns): the
# enables are registers on the macro's clock and change only after its edges.
# The per-access figure takes a port's write and read cycles as apart:
# lmx_queue_sp decides at most one access per bank and cycle, and the
# two-port macros' A port only writes and their B port only reads (A_REN and
# B_WEN are tied to 0 in their wrappers).
#
# --released LEVEL=RECORD names a run record written by
# flow/signoff_excerpt.py; its figure power_mw for LEVEL is printed beside
# that level's figure.
#
# A missing file, a line that can't be read, a macro pin without activity,
# a Liberty without the energies named above, or instances.tsv's sum apart
# from report.json's power_mw prints a 'FAIL' line and exits 1. With --out
# the output goes to FILE, written only when nothing failed.

import collections
import json
import math
import os
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
# Standard cells by class, by instance name; the first that matches
CLASSES = [
    ("clock tree buffers", re.compile(r"(clkbuf_|macro_clock_|clk_root_delay)")),
    ("clock gates", re.compile(r"(.*\.)?\w*gate\.u_cell$")),
    ("registers", re.compile(r".*\$_S?DFFE?_")),
    ("spare cells", re.compile(r"spare_g\d+_[a-z0-9]+_\d+$")),
    ("buffers and delay cells the flow inserted",
     re.compile(r"(rebuffer|load_slew|fanout|max_cap|max_length|split|wire|clone|remap|hold|input|output"
                r"|gate_enable)\d+$|scan_enable_tree_\d+_\d+$")),
]
OTHERS = "other cells"
CLASS_NOTES = {
    "clock tree buffers": "instance names clkbuf_*, macro_clock_*, clk_root_delay*",
    "clock gates": "instances u_cell of the clock gate wrappers (*gate.u_cell)",
    "registers": "instances named by synthesis as flip-flops (*$_DFF*, *$_DFFE*, *$_SDFF*)",
    "spare cells": "spare_g<NN>_<type>_<k>",
    "buffers and delay cells the flow inserted": "rebuffer*, load_slew*, fanout*, hold*, input*, output*, "
                                                 "remap*, gate_enable*, scan_enable_tree_*",
    OTHERS: "the rest: logic from synthesis, tie, fill, tap and antenna cells",
}
SRAM_LIB = os.path.join("ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
# report.json's figures must be within this of instances.tsv's sum
SUM_TOLERANCE_MW = 0.005


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Sign-off output
# ----------------------------------------------------------------------------
def read_instances(path):
    lines = read_text(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}:1: the head line is not {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: unreadable line, {len(fields)} fields, not {len(COLUMNS)}: {line[:100]}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unreadable line, a power is not a number: {line[:100]}")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{path}:{number}: unreadable line, a power is not finite: {line[:100]}")
        if abs(total - (internal + switching + leakage)) > 1e-15 + 1e-6 * abs(total):
            fail(f"{path}:{number}: unreadable line, total_w is not internal + switching + leakage: {line[:100]}")
        rows.append({"instance": fields[0], "cell": fields[1], "internal": internal * 1e3,
                     "switching": switching * 1e3, "leakage": leakage * 1e3, "total": total * 1e3})
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_report(path):
    try:
        report = json.loads(read_text(path))
        figures = report["figures"]
        power = float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no figure power_mw ({error.__class__.__name__}: {error})")
    return power, figures, report


def read_corner(path):
    text = read_text(path)
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, flags=re.M)
    if not match:
        fail(f"{path}: no line 'set ::so::libs [list ...]'")
    libs = re.findall(r'"([^"]+)"', match.group(1))
    corners = [m.group(1) for m in (re.search(r"sg13g2_stdcell_(\w+)\.lib$", lib) for lib in libs) if m]
    if len(corners) != 1:
        fail(f"{path}: {len(corners)} standard cell Liberty files in ::so::libs, not 1")
    return corners[0], libs


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path, instances):
    pins = {}
    for number, line in enumerate(read_text(path).split("\n"), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}:{number}: unreadable line: {line[:100]}")
        name = match.group(1).replace("\\", "")
        instance, _, pin = name.rpartition(".")
        if instance not in instances:
            continue
        try:
            density, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: unreadable line: {line[:100]}")
        if density < 0 or not 0 <= duty <= 1:
            fail(f"{path}:{number}: activity out of range: {line[:100]}")
        pins[(instance, pin)] = (density, duty)
    return pins


def read_clocks(path):
    clocks = {}
    for line in read_text(path).split("\n"):
        words = line.split()
        if words[:2] == ["SIGNOFF", "clock"]:
            if len(words) != 5:
                fail(f"{path}: unreadable line: {line}")
            try:
                clocks[words[2]] = (float(words[3]), int(words[4]))
            except ValueError:
                fail(f"{path}: unreadable line: {line}")
    if not clocks:
        fail(f"{path}: no line 'SIGNOFF clock NAME PERIOD CYCLES'")
    return clocks


def read_released(path, level):
    text = read_text(path)
    match = re.search(r"^== " + re.escape(level) + r":.*?^figures:.*?\bpower_mw=(\S+)", text, flags=re.M | re.S)
    if not match:
        fail(f"{path}: no figure power_mw in the section of {level}")
    try:
        return float(match.group(1))
    except ValueError:
        fail(f"{path}: power_mw of {level} is not a number")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def attr(self, name):
        values = self.attrs.get(name)
        return values[-1] if values else None


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    word = re.compile(r"[A-Za-z_][\w.]*")
    position = 0

    def where():
        return f"{path}:{text.count(chr(10), 0, position) + 1}"

    def body(group):
        nonlocal position
        while True:
            while position < len(text) and text[position] in " \t\r\n;":
                position += 1
            if position >= len(text):
                if group.kind != "file":
                    fail(f"{where()}: the file ends inside group {group.kind}")
                return group
            if text[position] == "}":
                position += 1
                return group
            match = word.match(text, position)
            if not match:
                fail(f"{where()}: unreadable Liberty: {text[position:position + 40]!r}")
            name, position = match.group(0), match.end()
            while position < len(text) and text[position] in " \t":
                position += 1
            if text[position:position + 1] == ":":
                start, quoted = position + 1, False
                while position < len(text) and (quoted or text[position] not in ";\n"):
                    quoted ^= text[position] == '"'
                    position += 1
                group.attrs.setdefault(name, []).append(text[start + 1:position].strip().strip('"'))
            elif text[position:position + 1] == "(":
                start, depth, quoted = position + 1, 0, False
                while position < len(text):
                    char = text[position]
                    quoted ^= char == '"'
                    if not quoted:
                        depth += {"(": 1, ")": -1}.get(char, 0)
                        if depth == 0:
                            break
                    position += 1
                if position >= len(text):
                    fail(f"{where()}: unclosed '(' after {name}")
                args = [arg.strip().strip('"') for arg in re.findall(r'"[^"]*"|[^,]+', text[start:position])]
                position += 1
                after = position
                while after < len(text) and text[after] in " \t\r\n":
                    after += 1
                if text[after:after + 1] == "{":
                    position = after + 1
                    group.groups.append(body(Group(name, [arg for arg in args if arg])))
                else:
                    group.attrs.setdefault(name, []).append(args)
            else:
                fail(f"{where()}: unreadable Liberty after {name}: {text[position:position + 40]!r}")

    return body(Group("file", []))


def bits(name):
    match = re.match(r"(\w+)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    low, high = sorted((int(match.group(2)), int(match.group(3))))
    return [f"{match.group(1)}[{index}]" for index in range(low, high + 1)]


UNITS = {"pw": 1e-12, "nw": 1e-9, "uw": 1e-6, "mw": 1e-3, "w": 1.0, "ff": 1e-15, "pf": 1e-12}


def scale(text, what, path):
    match = re.match(r"^\s*([0-9.]+)\s*([a-zA-Z]+)\s*$", text or "")
    if not match or match.group(2).lower() not in UNITS:
        fail(f"{path}: {what} {text!r} can't be read")
    return float(match.group(1)) * UNITS[match.group(2).lower()]


def read_macro_liberty(path, cell_name):
    top = parse_liberty(path)
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups, not 1")
    library = libraries[0]
    leakage_unit = scale(library.attr("leakage_power_unit"), "leakage_power_unit", path)
    load = library.attr("capacitive_load_unit")
    if not load or len(load) != 2:
        fail(f"{path}: no capacitive_load_unit")
    match = re.match(r"^\s*([0-9.]+)\s*V\s*$", library.attr("voltage_unit") or "")
    if not match:
        fail(f"{path}: voltage_unit {library.attr('voltage_unit')!r} can't be read")
    voltage = float(match.group(1))
    energy_unit = scale(load[0] + load[1], "capacitive_load_unit", path) * voltage ** 2
    cells = [group for group in library.groups if group.kind == "cell" and group.args == [cell_name]]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells {cell_name}, not 1")
    cell = cells[0]
    leakage = cell.attr("cell_leakage_power")
    if leakage is None:
        fail(f"{path}: {cell_name} has no cell_leakage_power")
    if any(group.kind == "leakage_power" for group in cell.groups):
        fail(f"{path}: {cell_name} has leakage_power groups, which this script does not weigh")
    pins = {}
    clocks = []

    def walk(group, inherited):
        for child in group.groups:
            if child.kind == "bus":
                walk(child, dict(inherited, direction=child.attr("direction") or inherited.get("direction")))
            elif child.kind == "pin":
                direction = child.attr("direction") or inherited.get("direction")
                powers = []
                for power in (g for g in child.groups if g.kind == "internal_power"):
                    energies = {}
                    for table in power.groups:
                        if table.kind not in ("rise_power", "fall_power"):
                            continue
                        values = table.attrs.get("values")
                        if table.args != ["scalar"] and values:
                            fail(f"{path}: {child.args[0]}: a {table.kind} table that is not scalar")
                        try:
                            energies[table.kind] = float(values[-1][0]) * energy_unit if values else 0.0
                        except (ValueError, IndexError):
                            fail(f"{path}: {child.args[0]}: {table.kind} values can't be read")
                    powers.append((power.attr("when"), energies.get("rise_power", 0.0),
                                   energies.get("fall_power", 0.0)))
                for name in bits(child.args[0]):
                    entry = pins.setdefault(name, {"direction": direction, "powers": []})
                    entry["powers"].extend(powers)
                if (child.attr("clock") or "").lower() == "true":
                    clocks.extend(bits(child.args[0]))

    walk(cell, {})
    if not clocks:
        fail(f"{path}: {cell_name} has no clock pin")
    ports = {}
    for clock in clocks:
        prefix = clock[:-len("CLK")] if clock.endswith("CLK") else None
        enables = [prefix + name for name in ("MEN", "WEN", "REN")] if prefix else []
        if not enables or any(name not in pins for name in enables):
            fail(f"{path}: clock pin {clock} has no MEN, WEN and REN pins beside it")
        states = {}
        for men, wen, ren in ((1, 1, 0), (1, 0, 1), (1, 1, 1), (1, 0, 0)):
            values = dict(zip(enables, (men, wen, ren)))
            # one rising and one falling transition of the clock pin per cycle
            states[(men, wen, ren)] = sum(rise + fall for when, rise, fall in pins[clock]["powers"]
                                          if when and evaluate(when, lambda pin: values[pin], path))
        ports[clock] = {"enables": enables, "write": states[(1, 1, 0)], "read": states[(1, 0, 1)],
                        "both": states[(1, 1, 1)], "idle": states[(1, 0, 0)],
                        "rise_only": all(fall == 0 for _, _, fall in pins[clock]["powers"])}
    return {"path": path, "leakage": float(leakage) * leakage_unit * 1e3, "pins": pins, "ports": ports}


def evaluate(expression, value, path):
    """Probability (or truth, for values of 0 and 1) of a Liberty 'when'
    expression, its pins taken as independent: AND multiplies, OR is
    p + q - pq, NOT is 1 - p."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&|()'*+^]|\S", expression)
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def either():
        nonlocal index
        result = both()
        while peek() in ("|", "+"):
            index += 1
            other = both()
            result = result + other - result * other
        return result

    def both():
        nonlocal index
        result = unary()
        while peek() in ("&", "*"):
            index += 1
            result *= unary()
        return result

    def unary():
        nonlocal index
        token = peek()
        if token == "!":
            index += 1
            return 1 - unary()
        if token == "(":
            index += 1
            result = either()
            if peek() != ")":
                fail(f"{path}: unreadable 'when' expression {expression!r}")
            index += 1
        elif token and re.match(r"[A-Za-z_]", token):
            index += 1
            result = value(token)
        else:
            fail(f"{path}: unreadable 'when' expression {expression!r}")
        while peek() == "'":
            index += 1
            result = 1 - result
        return result

    result = either()
    if index != len(tokens):
        fail(f"{path}: unreadable 'when' expression {expression!r}")
    return result


# ----------------------------------------------------------------------------
# A level
# ----------------------------------------------------------------------------
def kind_of(cell):
    match = re.match(r"RM_IHPSG13_(1P|2P)_", cell)
    return {"1P": "single-port", "2P": "two-port"}[match.group(1)] if match else None


def class_of(row):
    if row["cell"].startswith("RM_"):
        return f"macros, {kind_of(row['cell']) or row['cell']}"
    for name, pattern in CLASSES:
        if pattern.match(row["instance"]):
            return name
    return OTHERS


def macro_figures(row, liberty, activity, run_seconds, path):
    instance = row["instance"]

    def pin_activity(pin):
        found = activity.get((instance, pin))
        if found is None:
            fail(f"{path}: no activity for {instance}.{pin}")
        return found

    rule_clock = rule_other = access_clock = 0.0
    ports = {}
    for pin, entry in liberty["pins"].items():
        if not any(rise or fall for _, rise, fall in entry["powers"]):
            continue
        density, _ = pin_activity(pin)
        power = 0.0
        for when, rise, fall in entry["powers"]:
            probability = evaluate(when, lambda name: pin_activity(name)[1], liberty["path"]) if when else 1.0
            power += (rise + fall) / 2 * density * probability * 1e3
        if pin in liberty["ports"]:
            rule_clock += power
        else:
            rule_other += power
    for clock, port in liberty["ports"].items():
        density, _ = pin_activity(clock)
        men, wen, ren = (pin_activity(name)[1] for name in port["enables"])
        edges = density / 2
        if wen + ren > 1:
            fail(f"{path}: {instance}: write and read enables of {clock} are high for more than all cycles")
        # MEN high: write, read or idle cycles; MEN low charges nothing at these states' energies
        access_clock += edges * men * (wen * port["write"] + ren * port["read"] + (1 - wen - ren) * port["idle"]) * 1e3
        if men < 1:
            low = {state: sum(rise + fall for when, rise, fall in liberty["pins"][clock]["powers"]
                              if when and evaluate(when, lambda pin, s=state: dict(zip(port["enables"], s))[pin],
                                                   liberty["path"]))
                   for state in ((0, 1, 0), (0, 0, 1), (0, 0, 0))}
            access_clock += edges * (1 - men) * (wen * low[(0, 1, 0)] + ren * low[(0, 0, 1)]
                                                 + (1 - wen - ren) * low[(0, 0, 0)]) * 1e3
        cycles = edges * run_seconds
        ports[clock] = {"edges_per_s": edges, "men": men, "wen": wen, "ren": ren,
                        "writes": wen * cycles, "reads": ren * cycles,
                        "write_rate": edges * men * wen, "read_rate": edges * men * ren}
    return {"rule_clock": rule_clock, "rule_other": rule_other, "access_clock": access_clock, "ports": ports}


def read_level(name, folder, pdk_root):
    sources = {key: os.path.join(folder, key) for key in
               ("report.json", "power/instances.tsv", "power/power.tcl", "activity/activity.tcl", "activity/run.log")}
    figure, figures, report_json = read_report(sources["report.json"])
    rows = read_instances(sources["power/instances.tsv"])
    corner, libs = read_corner(sources["power/power.tcl"])
    clocks = read_clocks(sources["activity/run.log"])
    total = sum(row["total"] for row in rows)
    if abs(total - figure) > SUM_TOLERANCE_MW:
        fail(f"{sources['power/instances.tsv']} sums to {total:.4f} mW, {sources['report.json']} gives power_mw "
             f"{figure:.4f} mW")
    macros = [row for row in rows if row["cell"].startswith("RM_")]
    if not macros:
        fail(f"{sources['power/instances.tsv']} lists no macro (cell RM_*)")
    types = sorted({row["cell"] for row in macros})
    unknown = [cell for cell in types if not kind_of(cell)]
    if unknown:
        fail(f"{sources['power/instances.tsv']}: macro {unknown[0]} is neither single-port nor two-port")
    if len(libs) - 1 != len(types):
        fail(f"{sources['power/power.tcl']} reads {len(libs) - 1} macro Liberty files for {len(types)} macro types")
    liberty = {}
    for cell in types:
        path = os.path.join(pdk_root, SRAM_LIB, f"{cell}_{corner}.lib")
        if not os.path.isfile(path):
            fail(f"no kit Liberty {path}")
        liberty[cell] = read_macro_liberty(path, cell)
    activity = read_activity(sources["activity/activity.tcl"], {row["instance"] for row in macros})
    if not activity:
        fail(f"{sources['activity/activity.tcl']} gives no activity for a macro pin")
    # The activity's window: the workload run's length
    if "clk" not in clocks:
        fail(f"{sources['activity/run.log']}: no line 'SIGNOFF clock clk PERIOD CYCLES'")
    try:
        run_seconds = float(figures["workload_ns"]) * 1e-9
    except (KeyError, TypeError, ValueError):
        fail(f"{sources['report.json']}: no figure workload_ns")
    for row in macros:
        row.update(macro_figures(row, liberty[row["cell"]], activity, run_seconds, sources["activity/activity.tcl"]))
        row["liberty_leakage"] = liberty[row["cell"]]["leakage"]
    parts = {}
    for row in rows:
        part = parts.setdefault(class_of(row), {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                               "total": 0.0})
        part["cells"] += 1
        for key in ("internal", "switching", "leakage", "total"):
            part[key] += row[key]
    flops = [row for row in rows if re.match(r"sg13g2_s?df", row["cell"])]
    flops_apart = collections.Counter(class_of(row) for row in flops if class_of(row) != "registers")
    return {"name": name, "folder": folder, "sources": sources, "figure": figure, "figures": figures,
            "report": report_json,
            "rows": rows, "total": total, "corner": corner, "clocks": clocks, "run_seconds": run_seconds,
            "macros": macros, "types": types, "liberty": liberty, "parts": parts, "flops": len(flops),
            "flops_apart": flops_apart}


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def table(header, rows, left=1):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for row in cells:
        lines.append("  ".join(value.ljust(width) if column < left else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    return lines


def part_order(levels):
    names = []
    for level in levels:
        for name in sorted(part for part in level["parts"] if part.startswith("macros")):
            if name not in names:
                names.append(name)
    return names + [name for name, _ in CLASSES] + [OTHERS]


def report(levels, released, title, pdk_root):
    out = []
    first = levels[0]
    out.append(f"# {title}")
    out.append("# Generated by make macro-power (flow/macro_power.py) from the sign-off command's power output "
               "of each level; not edited by hand.")
    for level in levels:
        out.append(f"#   {level['name']}: {level['folder']}/ (report.json, power/instances.tsv, power/power.tcl, "
                   f"activity/activity.tcl, activity/run.log)")
    for level in levels:
        for cell in level["types"]:
            out.append(f"#   {cell}: {level['liberty'][cell]['path'].replace(pdk_root, '$PDK_ROOT')}")
    out.append("# Powers in mW, energies in pJ; the sign-off's power runs at the corner of the standard cells' "
               "Liberty in power/power.tcl.")
    out.append("")

    # 1. Totals
    out.append("1. Total power in the workload")
    out.append("")
    rows = []
    for level in levels:
        clk = level["clocks"]["clk"]
        rows.append([level["name"], level["corner"], f"{level['total']:.3f}", f"{level['figure']:.4f}",
                     f"{released[level['name']][1]:.4f}" if level["name"] in released else "-",
                     f"{clk[1]}", f"{level['run_seconds'] * 1e6:.2f}"])
    out += table(["level", "corner", "instances.tsv sum", "report.json power_mw", "released power_mw",
                  "clk cycles", "run us"], rows)
    for name, (path, _) in released.items():
        out.append(f"  released power_mw of {name}: {path}, section '== {name}', line 'figures:'")
    for level in levels:
        inputs = level["report"].get("inputs") or {}
        listed = [f"{path} (sha256 {digest[:12]})" for path, digest in sorted(inputs.items())
                  if path.endswith(".def") or path.startswith("tb/")]
        checks = level["report"].get("checks") or {}
        run = f"checks run: {', '.join(checks)}" if 0 < len(checks) <= 3 else f"{len(checks)} checks run"
        out.append(f"  {level['name']}: report.json verdict {level['report'].get('verdict', '-')}, {run}"
                   + (f"; inputs {', '.join(listed)}" if listed else ""))
    out.append("  clk cycles: activity/run.log, line 'SIGNOFF clock clk PERIOD CYCLES'; run us: report.json figure "
               "workload_ns, the window of the activity")
    out.append("")

    # 2. Parts
    out.append("2. Power by part (power/instances.tsv, by cell for macros and by instance name for standard cells)")
    out.append("")
    for level in levels:
        rows = []
        for name in part_order(levels):
            part = level["parts"].get(name)
            if not part:
                continue
            rows.append([name, part["cells"], f"{part['internal']:.3f}", f"{part['switching']:.3f}",
                         f"{part['leakage']:.4f}", f"{part['total']:.3f}", f"{100 * part['total'] / level['total']:.1f}"])
        rows.append(["all", len(level["rows"]), f"{sum(p['internal'] for p in level['parts'].values()):.3f}",
                     f"{sum(p['switching'] for p in level['parts'].values()):.3f}",
                     f"{sum(p['leakage'] for p in level['parts'].values()):.4f}", f"{level['total']:.3f}", "100.0"])
        out.append(f"{level['name']}:")
        out += ["  " + line for line in table(["part", "cells", "internal", "switching", "leakage", "total", "%"],
                                              rows)]
        apart = ", ".join(f"{count} in {name}" for name, count in sorted(level["flops_apart"].items()))
        out.append(f"  flip-flop cells (sg13g2_*df*): {level['flops']}; outside the registers class: {apart or 'none'}")
        figures = level["figures"]
        groups = [key for key in ("macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
                  if key in figures]
        if groups:
            out.append("  report.json group figures: " + ", ".join(f"{key} {float(figures[key]):.3f}" for key in groups))
        out.append("")
    for name in part_order(levels):
        if name in CLASS_NOTES:
            out.append(f"  {name}: {CLASS_NOTES[name]}")
    out.append("")

    # 3. Differences
    for level in levels[1:]:
        out.append(f"3. {level['name']} less {first['name']}, part by part (mW)")
        out.append("")
        rows = []
        for name in part_order(levels) + ["all"]:
            if name == "all":
                a = {"cells": len(first["rows"]), "total": first["total"]}
                b = {"cells": len(level["rows"]), "total": level["total"]}
                for key in ("internal", "switching", "leakage"):
                    a[key] = sum(p[key] for p in first["parts"].values())
                    b[key] = sum(p[key] for p in level["parts"].values())
            else:
                empty = {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
                a, b = first["parts"].get(name, empty), level["parts"].get(name, empty)
            delta = b["total"] - a["total"]
            rows.append([name, f"{b['cells'] - a['cells']:+d}", f"{b['internal'] - a['internal']:+.3f}",
                         f"{b['switching'] - a['switching']:+.3f}", f"{b['leakage'] - a['leakage']:+.4f}",
                         f"{a['total']:.3f}", f"{b['total']:.3f}", f"{delta:+.3f}",
                         f"{100 * delta / (level['total'] - first['total']):.1f}"
                         if level["total"] != first["total"] else "-"])
        out += table(["part", "cells", "internal", "switching", "leakage", first["name"], level["name"],
                      "difference", "% of difference"], rows)
        out.append("")

    # 4. Liberty energies
    out.append("4. The macros' Liberty (kit files above, at the power run's corner): clock pin energy per cycle "
               "by state of the port's enables, leakage")
    out.append("")
    rows, rise_only = [], True
    for level in levels:
        for cell in level["types"]:
            lib = level["liberty"][cell]
            for clock, port in sorted(lib["ports"].items()):
                if clock.endswith("BIST_CLK"):
                    continue
                rows.append([cell, clock, " ".join(port["enables"]), f"{port['write'] * 1e12:.4f}",
                             f"{port['read'] * 1e12:.4f}", f"{port['both'] * 1e12:.4f}",
                             f"{port['idle'] * 1e12:.4f}", f"{lib['leakage'] * 1e6:.4f}"])
                rise_only = rise_only and port["rise_only"]
    seen, unique = set(), []
    for row in rows:
        if tuple(row[:2]) not in seen:
            seen.add(tuple(row[:2]))
            unique.append(row)
    out += table(["macro", "clock pin", "enables (MEN WEN REN)", "write", "read", "write+read", "no access",
                  "leakage nW"], unique, left=3)
    out.append("  the clock pin's internal_power groups whose 'when' holds with MEN high and: write WEN high, REN low; "
               "read WEN low, REN high; write+read both high; no access both low")
    out.append("  energy per cycle: rise_power + fall_power of those groups (one rising and one falling edge)"
               + ("; fall_power is 0 in every clock pin group listed" if rise_only else ""))
    out.append("  leakage: cell_leakage_power; the Liberty files have no leakage_power groups")
    for level in levels[1:]:
        for cell in level["types"]:
            kind = kind_of(cell)
            for other in first["types"]:
                if kind_of(other) != kind or other == cell:
                    continue
                for clock, port in sorted(level["liberty"][cell]["ports"].items()):
                    base = first["liberty"][other]["ports"].get(clock)
                    if clock.endswith("BIST_CLK") or not base:
                        continue
                    out.append(f"  {cell} over {other}, {clock}: write x{port['write'] / base['write']:.3f}, "
                               f"read x{port['read'] / base['read']:.3f}")
                out.append(f"  {cell} over {other}, leakage: x{level['liberty'][cell]['leakage'] / first['liberty'][other]['leakage']:.3f}")
    out.append("")

    # 5. Each macro
    out.append("5. Each macro's accesses in the workload (activity/activity.tcl: the enables' duty times the clock "
               "pin's rising edges in the run)")
    out.append("")
    for level in levels:
        rows = []
        for row in level["macros"]:
            for clock, port in sorted(row["ports"].items()):
                if clock.endswith("BIST_CLK") and not (port["writes"] or port["reads"]):
                    continue
                rows.append([row["instance"], short(row["cell"]), clock, f"{port['edges_per_s'] / 1e6:.3f}",
                             f"{port['men']:.3f}", f"{port['wen']:.5f}", f"{port['ren']:.5f}",
                             f"{port['writes']:.1f}", f"{port['reads']:.1f}"])
        out.append(f"{level['name']}:")
        out += ["  " + line for line in table(["instance", "macro", "clock pin", "rising edges M/s", "MEN duty",
                                               "WEN duty", "REN duty", "write cycles", "read cycles"], rows, left=3)]
        out.append("")
    idle_bist = all(not (port["writes"] or port["reads"]) for level in levels for row in level["macros"]
                    for clock, port in row["ports"].items() if clock.endswith("BIST_CLK"))
    if idle_bist:
        out.append("  the BIST clock pins have no write or read cycle in any level and are left out")
    out.append("")

    out.append("6. Each macro's internal power from the Liberty, against power/instances.tsv (mW)")
    out.append("")
    for level in levels:
        rows = []
        for row in level["macros"]:
            rule = row["rule_clock"] + row["rule_other"]
            access = row["access_clock"] + row["rule_other"]
            rows.append([row["instance"], short(row["cell"]), row["rule_clock"], row["rule_other"], rule,
                         row["internal"], row["internal"] - rule, row["access_clock"], access,
                         row["internal"] - access])
        sums = ["sum", ""] + [sum(r[i] for r in rows) for i in range(2, 10)]
        formats = [None, None, ".4f", ".4f", ".4f", ".4f", "+.6f", ".4f", ".4f", "+.4f"]
        cells = [[value if spec is None else format(value, spec) for value, spec in zip(r, formats)]
                 for r in rows + [sums]]
        out.append(f"{level['name']}:")
        out += ["  " + line for line in table(
            ["instance", "macro", "clock pins (rule)", "other pins", "Liberty, rule", "instances.tsv",
             "tsv - rule", "clock pins per access", "Liberty, per access", "tsv - per access"], cells, left=2)]
        leak = max(abs(r["leakage"] - r["liberty_leakage"]) for r in level["macros"])
        out.append(f"  leakage: instances.tsv gives each macro its cell_leakage_power within {leak * 1e6:.6f} nW; "
                   f"switching, the sign-off's power of the nets that the macros drive (A_DOUT, B_DOUT), sums to "
                   f"{sum(r['switching'] for r in level['macros']):.4f} mW and has no Liberty energy")
        out.append("")
    out.append("  clock pins (rule): each group of the clock pins at the probability of its 'when', the enables taken "
               "as independent; the sign-off's timer (OpenSTA) weighs a conditional group so")
    out.append("  other pins: the address, data, enable and BIST pins' groups, each charged on the pin's own "
               "transitions at the probability of its 'when' (the same rule)")
    out.append("  clock pins per access: the write energy on each write cycle and the read energy on each read cycle, "
               "write and read never in one cycle of one port")
    out.append("  the rule counts WEN duty x REN duty of a port's cycles as write+read cycles at the write+read "
               "energy, less than a write's and a read's energy together, and the rest of the write (read) cycles "
               "at the write (read) energy")
    one_way = all(min(port["wen"], port["ren"]) == 0 for level in levels for row in level["macros"]
                  if kind_of(row["cell"]) == "two-port" for port in row["ports"].values())
    if one_way:
        out.append("  each port of the two-port macros has WEN or REN at duty 0 in the workload, so there the rule "
                   "and the per-access figure agree")
    out.append("")

    # 7. The macros' difference
    for level in levels[1:]:
        out.append(f"7. The macros: {level['name']} less {first['name']}")
        out.append("")
        rows, summary = [], []
        totals = {"rate": 0.0, "energy": 0.0, "other": 0.0, "overlap": 0.0, "leakage": 0.0, "switching": 0.0}
        for kind in ("single-port", "two-port"):
            a = [row for row in first["macros"] if kind_of(row["cell"]) == kind]
            b = [row for row in level["macros"] if kind_of(row["cell"]) == kind]
            if not a or not b:
                continue
            for operation in ("write", "read"):
                rate_a, energy_a = rate_energy(first, a, operation)
                rate_b, energy_b = rate_energy(level, b, operation)
                energy_part = rate_a * (energy_b - energy_a) * 1e3
                rate_part = (rate_b - rate_a) * energy_b * 1e3
                totals["energy"] += energy_part
                totals["rate"] += rate_part
                rows.append([kind, operation, f"{rate_a * first['run_seconds']:.0f}",
                             f"{rate_b * level['run_seconds']:.0f}", f"{rate_a / 1e6:.4f}", f"{rate_b / 1e6:.4f}",
                             f"{energy_a * 1e12:.3f}", f"{energy_b * 1e12:.3f}", f"{rate_a * energy_a * 1e3:.4f}",
                             f"{rate_b * energy_b * 1e3:.4f}", f"{energy_part:+.4f}", f"{rate_part:+.4f}"])
                summary.append((kind, operation, rate_a, rate_b, energy_a, energy_b))
            overlap = (sum(r["rule_clock"] - r["access_clock"] for r in b)
                       - sum(r["rule_clock"] - r["access_clock"] for r in a))
            totals["overlap"] += overlap
            totals["other"] += sum(r["rule_other"] for r in b) - sum(r["rule_other"] for r in a)
            totals["leakage"] += sum(r["leakage"] for r in b) - sum(r["leakage"] for r in a)
            totals["switching"] += sum(r["switching"] for r in b) - sum(r["switching"] for r in a)
        out += table(["macros", "access", f"{first['name']} cycles", f"{level['name']} cycles",
                      f"{first['name']} M/s", f"{level['name']} M/s",
                      f"{first['name']} pJ", f"{level['name']} pJ", f"{first['name']} mW", f"{level['name']} mW",
                      "from energy", "from rate"], rows, left=2)
        out.append(f"  cycles: write (read) cycles in the run summed over the macros of the kind, and M/s the same per "
                   f"second (section 5); pJ: the Liberty's energy per cycle (section 4); mW: their product, the "
                   f"clock pins per access")
        out.append(f"  from energy: {first['name']}'s access rate times the change of energy; from rate: the change "
                   f"of access rate times {level['name']}'s energy")
        a_total = sum(r["total"] for r in first["macros"])
        b_total = sum(r["total"] for r in level["macros"])
        explained = sum(totals.values())
        out.append("")
        out += table(["macros' total power", "mW"], [
            [f"{first['name']} (instances.tsv)", f"{a_total:.4f}"],
            [f"{level['name']} (instances.tsv)", f"{b_total:.4f}"],
            ["difference", f"{b_total - a_total:+.4f}"],
            ["  clock pins, energy per access", f"{totals['energy']:+.4f}"],
            ["  clock pins, access rate", f"{totals['rate']:+.4f}"],
            ["  clock pins, the rule's write+read term less per access", f"{totals['overlap']:+.4f}"],
            ["  other pins (rule)", f"{totals['other']:+.4f}"],
            ["  leakage (instances.tsv)", f"{totals['leakage']:+.4f}"],
            ["  switching (instances.tsv)", f"{totals['switching']:+.4f}"],
            ["  left over (instances.tsv internal less the rule)",
             f"{(b_total - a_total) - explained:+.4f}"],
        ])
        out.append("")
        whole = level["total"] - first["total"]
        out.append(f"  The macros give {b_total - a_total:+.3f} mW of the {whole:+.3f} mW between the levels' totals"
                   + (f" ({100 * (b_total - a_total) / whole:.1f}%)" if whole else "") + ".")
        for kind, operation, rate_a, rate_b, energy_a, energy_b in summary:
            out.append(f"  {kind} {operation}: {energy_a * 1e12:.3f} pJ to {energy_b * 1e12:.3f} pJ a cycle "
                       f"(x{energy_b / energy_a:.3f}), {rate_a / 1e6:.3f} to {rate_b / 1e6:.3f} M/s "
                       f"(x{rate_b / rate_a:.3f})" if energy_a and rate_a else f"  {kind} {operation}: no access")
        idle = sorted({f"{p['idle'] * 1e12:g}" for lv in levels for lib in lv["liberty"].values()
                       for c, p in lib["ports"].items() if not c.endswith("BIST_CLK")})
        out.append(f"  A cycle without access costs the clock pins {', '.join(idle)} pJ in every macro type "
                   f"(section 4), so the idle clock edges add no internal power; the clock pin's capacitance is in "
                   f"the switching of the clock net, which the sign-off charges to the cell that drives it.")
        out.append("")
    return out


def short(cell):
    return cell.replace("RM_IHPSG13_", "").replace("_c2_bm_bist", "")


def rate_energy(level, rows, operation):
    """Accesses per second of one kind of operation over rows, and their mean
    Liberty energy (joules) weighted by access."""
    rate = energy = 0.0
    for row in rows:
        lib = level["liberty"][row["cell"]]
        for clock, port in row["ports"].items():
            value = port[f"{operation}_rate"]
            rate += value
            energy += value * lib["ports"][clock][operation]
    return rate, (energy / rate if rate else 0.0)


def main(argv):
    out_path, title, released_args, levels_args = None, "make macro-power", [], []
    arguments = list(argv[1:])
    while arguments:
        argument = arguments.pop(0)
        if argument in ("--out", "--title", "--released"):
            if not arguments:
                fail(f"{argument} needs a value")
            value = arguments.pop(0)
            if argument == "--out":
                out_path = value
            elif argument == "--title":
                title = value
            else:
                released_args.append(value)
        elif "=" in argument and not argument.startswith("-"):
            levels_args.append(argument.split("=", 1))
        else:
            fail(f"unknown argument {argument!r}; usage: macro_power.py [--out FILE] [--title TEXT] "
                 f"[--released LEVEL=RECORD] LEVEL=SIGNOFF_DIR ...")
    if not levels_args:
        fail("no LEVEL=SIGNOFF_DIR given")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    levels = [read_level(name, folder.rstrip("/"), pdk_root) for name, folder in levels_args]
    released = {}
    for argument in released_args:
        if "=" not in argument:
            fail(f"--released {argument!r}: not LEVEL=RECORD")
        name, path = argument.split("=", 1)
        if name not in [level["name"] for level in levels]:
            fail(f"--released {argument!r}: {name} is not a level given")
        released[name] = (path, read_released(path, name))
    lines = report(levels, released, title, pdk_root)
    text = "\n".join(lines) + "\n"
    if out_path:
        with open(out_path + ".new", "w") as handle:
            handle.write(text)
        os.replace(out_path + ".new", out_path)
        print(f"macro-power: PASS: {len(levels)} level(s), written to {out_path}")
    else:
        sys.stdout.write(text)
        print("macro-power: PASS")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except Failure as failure:
        print(f"macro-power: FAIL: {failure}")
        sys.exit(1)

#!/usr/bin/env python3
# ============================================================================
# views_gap.py: the hand-off views' timing against the sign-off's, by cause
# ============================================================================
# The hand-off reader (flow/read_views.tcl, part timing) and the sign-off
# command time the same routed netlist with other inputs. This script times the
# hand-off netlist in sta (flow/views_gap.tcl), changing one input at a time
# from the reader's session to the sign-off's, so that the parts add up to the
# difference of the two worst slacks at each revision, mode and corner:
#
#   session      the reader's one session with all three corners' libraries
#                -> a session with only the corner's libraries
#   extraction   the hand-off SPEF -> the sign-off's own extraction, with the
#                capacitance and resistance units of the hand-off SPEF
#   RC corner    -> the sign-off's SPEF of the corner, with its own units
#                (the sign-off scales capacitance by corner in C_UNIT)
#   constraints  the hand-off SDC -> the sign-off's effective SDC of the mode
#                and corner (its reference registers for the port budgets)
#   remainder    the sign-off command's own figure minus the last step, which
#                is what this comparison leaves unexplained
#
# It also times the sign-off's constraints on the hand-off SPEF, so that the
# constraints' part is shown on both parasitics, and the reader's session a
# second time (until commit ade0fd4 the reader's typical scene shared the
# slow SPEF, and this second session split that part off; it now equals the
# first, so that part is 0). Before any timing it checks
# that the sign-off timed the same layout, compares the two SDC files line by
# line, and reads the hand-off's model session logs for the libraries each
# read. Every input must exist and read clean; anything missing, unparsed or
# stopped makes it fail (exit status 1).

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
CHECKS = (("setup", "max"), ("hold", "min"))
# The hand-off SPEF of each corner
VIEWS_SPEF = {"slow": "slow", "typ": "typ", "fast": "fast"}
STEPS = ("views", "extraction", "rc", "signoff", "constraints_alone")


class Fault(Exception):
    pass


def say(text):
    print(f"views-gap: {text}", flush=True)


def need(path, what=""):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Fault(f"no {path}{' (' + what + ')' if what else ''}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
class Revision:
    def __init__(self, args, design, work):
        self.name, self.views, self.final_def, self.logs, self.signoff, self.read = args
        self.design = design
        self.work = os.path.join(work, self.name)
        self.netlist = need(os.path.join(self.views, f"{design}.v"), "hand-off netlist")
        self.sdc = {mode: need(os.path.join(self.views, f"{design}.{mode}.sdc"), "hand-off constraints")
                    for mode in MODES}
        self.spef = {name: need(os.path.join(self.views, f"{design}.{name}.spef"), "hand-off parasitics")
                     for name in set(VIEWS_SPEF.values())}
        self.report = need(os.path.join(self.signoff, "report.json"), "sign-off report")
        self.corner = self.signoff_corners()
        self.signoff_spef = {corner: need(os.path.join(self.signoff, "parasitics", f"{self.corner[corner]}.spef"),
                                          "sign-off parasitics") for corner in CORNERS}
        self.effective = {}
        self.signoff_units = {}
        for mode in MODES:
            for corner in CORNERS:
                folder = os.path.join(self.signoff, "timing", mode, self.corner[corner])
                self.effective[mode, corner] = need(os.path.join(folder, "effective.sdc"), "sign-off constraints")
                self.signoff_units[mode, corner] = sdc_capacitance_unit(need(os.path.join(folder, "sta.tcl")))
        self.reader_log = {mode: need(os.path.join(self.read, f"{mode}.log"), "hand-off reader's log")
                           for mode in MODES}

    # The sign-off's corner folders, one for each corner name
    def signoff_corners(self):
        folder = os.path.join(self.signoff, "timing", "func")
        if not os.path.isdir(folder):
            raise Fault(f"no {folder}")
        found = {}
        for corner in CORNERS:
            names = [name for name in sorted(os.listdir(folder)) if name.startswith(corner + "_")]
            if len(names) != 1:
                raise Fault(f"{folder}: {len(names)} folders of the {corner} corner, not one")
            found[corner] = names[0]
        return found


# The capacitance unit in which the sign-off's session wrote its effective SDC
def sdc_capacitance_unit(script):
    units = re.findall(r"^\s*set_cmd_units\b.*-capacitance\s+(\w+)", open(script).read(), re.M)
    if len(units) != 1:
        raise Fault(f"{script}: {len(units)} set_cmd_units lines with a capacitance unit, not one")
    if units[0] not in ("fF", "pF"):
        raise Fault(f"{script}: capacitance unit {units[0]}")
    return units[0]


# The sign-off report must be of the same layout as the hand-off views
def check_layout(revision):
    report = json.load(open(revision.report))
    inputs = report.get("inputs", {})
    key = os.path.normpath(revision.final_def)
    if key not in inputs:
        raise Fault(f"{revision.report} lists no input {key}")
    ours = sha256(need(revision.final_def, "routed DEF"))
    if inputs[key] != ours:
        raise Fault(f"the sign-off timed another layout: {revision.report} names {key} with sha256 {inputs[key][:12]}, "
                    f"the file has {ours[:12]}")
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            for check, _ in CHECKS:
                name = f"{check}_slack_{mode}_{revision.corner[corner]}_ns"
                if not isinstance(report.get("figures", {}).get(name), (int, float)):
                    raise Fault(f"{revision.report} has no figure {name}")
                figures[mode, corner, check] = float(report["figures"][name])
    say(f"{revision.name}: sign-off report of {key} (sha256 {ours[:12]}), verdict {report.get('verdict')}")
    return figures


# Each hand-off timing model written in a session that read only its corner's libraries
def check_model_sessions(revision, libraries):
    for corner in CORNERS:
        log = need(os.path.join(revision.logs, f"handoff_{corner}.log"), "model session log")
        read = re.findall(r"^read (\S+\.lib)\b", open(log).read(), re.M)
        if sorted(read) != sorted(libraries[corner]):
            other = [lib for lib in read if lib not in libraries[corner]]
            missing = [lib for lib in libraries[corner] if lib not in read]
            raise Fault(f"model session {corner} ({log}) reads {len(read)} libraries: "
                        f"{len(other)} of another corner or repeated {other[:2]}, {len(missing)} of its own missing")
        say(f"{revision.name}: model session {corner}: {log} reads the {len(read)} libraries of its corner alone")


# Worst slacks that the hand-off reader printed
def reader_figures(revision):
    figures = {}
    for mode in MODES:
        text = open(revision.reader_log[mode]).read()
        for corner in CORNERS:
            pattern = (rf"^handoff-read: {re.escape(revision.name)}: timing {mode}: {corner} corner: "
                       rf"worst setup ([-+][0-9.]+) ns \(TNS [-0-9.]+\), worst hold ([-+][0-9.]+) ns")
            found = re.findall(pattern, text, re.M)
            if len(found) != 1:
                raise Fault(f"{revision.reader_log[mode]}: {len(found)} slack lines of the {corner} corner, not one")
            figures[mode, corner, "setup"] = float(found[0][0])
            figures[mode, corner, "hold"] = float(found[0][1])
        if os.path.getmtime(revision.reader_log[mode]) < os.path.getmtime(revision.sdc[mode]):
            raise Fault(f"{revision.reader_log[mode]} is older than {revision.sdc[mode]}: run the reader again")
    return figures


# ----------------------------------------------------------------------------
# Constraints, line by line
# ----------------------------------------------------------------------------
NUMBER = re.compile(r"(?<![\w.\[])-?[0-9]+\.[0-9]+(?![\w.\]])")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")


def sdc_commands(path, capacitance):
    scale = {"pF": 1.0, "fF": 1e-3}[capacitance]
    text = open(path).read().replace("\\\n", " ")
    commands = []
    for line in text.split("\n"):
        line = " ".join(line.split())
        if not line or line.startswith("#"):
            continue
        factor = scale if line.startswith("set_load ") else 1.0
        line = NUMBER.sub(lambda match: f"{float(match.group()) * factor:.4f}", line)
        commands.append(line)
    return commands


# {clock: pins} of the port budgets' reference registers, and the lines
# that differ in more than their reference register
def compare_sdc(views_path, signoff_path, signoff_unit):
    views = sdc_commands(views_path, "pF")
    signoff = sdc_commands(signoff_path, signoff_unit)
    references = {}
    for side, commands in (("views", views), ("signoff", signoff)):
        for line in commands:
            reference = REFERENCE.search(line)
            if reference:
                clock = CLOCK.search(line)
                if not clock:
                    raise Fault(f"{views_path if side == 'views' else signoff_path}: unparsed line: {line}")
                references.setdefault(side, {}).setdefault(clock.group(1), set()).add(reference.group(1))
    strip = lambda commands: sorted(REFERENCE.sub(" -reference_pin REF", line) for line in commands)
    left, right = strip(views), strip(signoff)
    only_views = sorted(set(left) - set(right))
    only_signoff = sorted(set(right) - set(left))
    for side in ("views", "signoff"):
        for clock, pins in references.get(side, {}).items():
            if len(pins) != 1:
                raise Fault(f"{side} constraints: {len(pins)} reference registers for clock {clock}")
    return {
        "lines": (len(views), len(signoff)),
        "only_views": only_views,
        "only_signoff": only_signoff,
        "references": {side: {clock: next(iter(pins)) for clock, pins in references.get(side, {}).items()}
                       for side in ("views", "signoff")},
    }


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
def spef_units(path):
    units = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\*(C|R|T)_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                units[match.group(1)] = (match.group(2), match.group(3))
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
    if set(units) != {"C", "R", "T"}:
        raise Fault(f"{path}: no C_UNIT, R_UNIT and T_UNIT in its header")
    return units


# Total capacitance (pF) and summed resistor values (ohm) over the nets that
# two SPEF files both hold, each in its own units
def spef_totals(paths):
    nets = []
    for path in paths:
        units = spef_units(path)
        c_scale = float(units["C"][0]) * {"PF": 1.0, "FF": 1e-3}[units["C"][1].upper()]
        r_scale = float(units["R"][0]) * {"OHM": 1.0, "KOHM": 1e3}[units["R"][1].upper()]
        names, found, net, section = {}, {}, None, None
        with open(path) as handle:
            for line in handle:
                if section == "map" and re.match(r"^\*[0-9]+\s", line):
                    key, name = line.split()
                    names[key] = name
                elif line.startswith("*NAME_MAP"):
                    section = "map"
                elif line.startswith("*D_NET"):
                    words = line.split()
                    net = names.get(words[1], words[1])
                    found[net] = [float(words[2]) * c_scale, 0.0]
                    section = "net"
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*"):
                    section = "net" if net is not None and not line.startswith("*END") else None
                elif section == "res" and line.strip():
                    words = line.split()
                    if len(words) != 4:
                        raise Fault(f"{path}: unparsed resistor line: {line.strip()}")
                    found[net][1] += float(words[3]) * r_scale
        if not found:
            raise Fault(f"{path}: no net")
        nets.append(found)
    common = sorted(set(nets[0]) & set(nets[1]))
    return len(common), [(sum(found[net][0] for net in common), sum(found[net][1] for net in common)) for found in nets]


# The sign-off's extraction with the hand-off SPEF's units: a copy whose header
# names those units and whose body is the sign-off's own
def unscaled_copy(source, units, target):
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(source) as inp, open(target + ".part", "w") as out:
        for line in inp:
            match = re.match(r"^\*(C|R)_UNIT\s", line)
            if match:
                value, unit = units[match.group(1)]
                line = f"*{match.group(1)}_UNIT {value} {unit}\n"
            out.write(line)
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
        shutil.copyfileobj(inp, out, 1 << 22)
    os.replace(target + ".part", target)
    return target


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
class Session:
    def __init__(self, name, settings):
        self.name = name
        self.settings = settings
        self.facts = None


def run_session(session, work, design, timer):
    folder = os.path.join(work, "sessions")
    os.makedirs(folder, exist_ok=True)
    facts = os.path.join(folder, session.name + ".tsv")
    log = os.path.join(folder, session.name + ".log")
    if os.path.exists(facts):
        os.remove(facts)
    env = dict(os.environ, DESIGN=design, GAP_FACTS=facts, **session.settings)
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(timer + ["flow/views_gap.tcl"], env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = [line.rstrip("\n").split("\t") for line in open(facts)] if os.path.exists(facts) else []
    if status != 0 or not lines or lines[-1] != ["end"]:
        reason = [line for line in open(log) if line.startswith("views-gap: cannot run")]
        raise Fault(f"session {session.name} failed (exit status {status}, {log})"
                    f"{': ' + reason[0].strip() if reason else ''}")
    found = {}
    for line in lines[:-1]:
        kind = line[0]
        if kind in ("worst", "inputs", "outputs") and len(line) == 6:
            found[kind, line[1], line[2]] = (None if line[3] == "none" else float(line[3]), line[4], line[5])
        elif kind == "reference" and len(line) == 5:
            found[kind, line[1], line[3]] = (line[2], float(line[4]))
        elif kind == "settings":
            found[kind] = " ".join(line[1:])
        elif kind in ("spef", "sdc", "unannotated"):
            found.setdefault(kind, []).append(line[1:])
        else:
            raise Fault(f"{facts}: unparsed line: {' '.join(line)}")
    session.facts = found
    return session.name, time.time() - start


def run_all(sessions, work, design, jobs, timer):
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        pending = {pool.submit(run_session, session, work, design, timer): session for session in sessions}
        for future in concurrent.futures.as_completed(pending):
            if future.cancelled():
                continue
            try:
                name, seconds = future.result()
                say(f"session {name}: {seconds:.0f} s")
            except Fault as fault:
                failures.append(str(fault))
                for other in pending:
                    other.cancel()
    if failures:
        raise Fault(failures[0])


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def fmt(value):
    return "-" if value is None else f"{round(value, 3) + 0.0:+.3f}"


def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([f".. table:: {title}", ""] + ["   " + text for text in
                     [rule, line(header), rule] + [line(row) for row in rows] + [rule]]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--label", required=True, help="the make target and commit that ran this comparison")
    parser.add_argument("--revision", nargs=6, action="append", required=True,
                        metavar=("NAME", "VIEWS", "FINAL_DEF", "MODEL_LOGS", "SIGNOFF", "READER_LOGS"))
    args = parser.parse_args()
    libraries = {}
    for corner, variable in (("slow", "SLOW_LIBS"), ("typ", "TYP_LIBS"), ("fast", "FAST_LIBS")):
        libraries[corner] = os.environ.get(variable, "").split()
        if not libraries[corner]:
            raise Fault(f"no {variable}")
        for lib in libraries[corner]:
            need(lib, "kit library")
    timer = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit"]
    need("flow/views_gap.tcl")
    os.makedirs(args.work, exist_ok=True)

    # Every input before any timing
    revisions = [Revision(spec, args.design, args.work) for spec in args.revision]
    signoff, reader, sdc, units = {}, {}, {}, {}
    for revision in revisions:
        signoff[revision.name] = check_layout(revision)
        check_model_sessions(revision, libraries)
        reader[revision.name] = reader_figures(revision)
        for mode in MODES:
            for corner in CORNERS:
                sdc[revision.name, mode, corner] = compare = compare_sdc(
                    revision.sdc[mode], revision.effective[mode, corner], revision.signoff_units[mode, corner])
                say(f"{revision.name}: {mode} {corner}: SDC lines {compare['lines'][0]} hand-off, {compare['lines'][1]} "
                    f"sign-off; {len(compare['only_views'])} only in the hand-off and {len(compare['only_signoff'])} "
                    f"only in the sign-off's once reference registers are set aside; reference registers "
                    f"hand-off {compare['references']['views']}, sign-off {compare['references']['signoff']}")
        for name, path in revision.spef.items():
            units[revision.name, "views", name] = spef_units(path)
        for corner in CORNERS:
            units[revision.name, "signoff", corner] = spef_units(revision.signoff_spef[corner])

    # What the two nominal extractions hold, before any C_UNIT scale
    extraction_notes = []
    for revision in revisions:
        count, ((views_c, views_r), (signoff_c, signoff_r)) = spef_totals(
            [revision.spef["typ"], revision.signoff_spef["typ"]])
        signoff_c /= float(units[revision.name, "signoff", "typ"]["C"][0])
        extraction_notes.append(
            f"{revision.name}: {count} nets in both the hand-off typical SPEF and the sign-off's typical one "
            f"(its scale set aside): total capacitance {views_c:.3f} pF and {signoff_c:.3f} pF "
            f"({signoff_c / views_c - 1:+.1%}); resistor values summed {views_r / 1e3:.1f} kohm and "
            f"{signoff_r / 1e3:.1f} kohm ({signoff_r / views_r:.2f} times)")
        say(extraction_notes[-1])

    # The reader's own session first: it must give the reader's figures
    sessions = {}
    for revision in revisions:
        for mode in MODES:
            references = " ".join(f"{clock} {{{pin}}}" for clock, pin in
                                  sorted(sdc[revision.name, mode, "slow"]["references"]["views"].items()))
            for scenes in ("reader", "own"):
                sessions[revision.name, mode, scenes] = Session(f"{revision.name}.{mode}.{scenes}", {
                    "GAP_SCENES": scenes, "GAP_NETLIST": revision.netlist, "GAP_SDC": revision.sdc[mode],
                    "GAP_SDC_CAP": "pF", "GAP_REFERENCES": references,
                    "GAP_SPEF_SLOW": revision.spef["slow"], "GAP_SPEF_TYP": revision.spef["typ"],
                    "GAP_SPEF_FAST": revision.spef["fast"]})
    run_all(list(sessions.values()), args.work, args.design, args.jobs, timer)
    for revision in revisions:
        for mode in MODES:
            facts = sessions[revision.name, mode, "reader"].facts
            for corner in CORNERS:
                for check, side in CHECKS:
                    ours = facts["worst", corner, side][0]
                    theirs = reader[revision.name][mode, corner, check]
                    if abs(ours - theirs) > 0.0005 + 1e-9:
                        raise Fault(f"{revision.name} {mode} {corner} {check}: the reader's session here gives "
                                    f"{ours:+.6f} ns, the reader's log {theirs:+.3f} ns")
    say("the reader's session here gives the reader's logged worst slacks in every revision, mode and corner")

    # One input changed at a time, toward the sign-off's
    steps = []
    for revision in revisions:
        for corner in CORNERS:
            source = revision.signoff_spef[corner]
            if units[revision.name, "signoff", corner] == units[revision.name, "views", VIEWS_SPEF[corner]]:
                unscaled = source
            else:
                unscaled = unscaled_copy(source, units[revision.name, "views", VIEWS_SPEF[corner]],
                                         os.path.join(revision.work, f"signoff.{corner}.unscaled.spef"))
            for mode in MODES:
                compare = sdc[revision.name, mode, corner]
                pins = {}
                for side in ("views", "signoff"):
                    pins.update({pin: clock for clock, pin in compare["references"][side].items()})
                references = " ".join(f"{clock} {{{pin}}}" for pin, clock in sorted(pins.items()))
                common = {"GAP_SCENES": "single", "GAP_NETLIST": revision.netlist, "GAP_CORNER": corner,
                          "GAP_LIBS": " ".join(libraries[corner]), "GAP_REFERENCES": references}
                views_sdc = {"GAP_SDC": revision.sdc[mode], "GAP_SDC_CAP": "pF"}
                signoff_sdc = {"GAP_SDC": revision.effective[mode, corner],
                               "GAP_SDC_CAP": revision.signoff_units[mode, corner]}
                plan = {
                    "views": dict(views_sdc, GAP_SPEF=revision.spef[VIEWS_SPEF[corner]]),
                    "extraction": dict(views_sdc, GAP_SPEF=unscaled),
                    "rc": dict(views_sdc, GAP_SPEF=source),
                    "signoff": dict(signoff_sdc, GAP_SPEF=source),
                    "constraints_alone": dict(signoff_sdc, GAP_SPEF=revision.spef[VIEWS_SPEF[corner]]),
                }
                for step in STEPS:
                    steps.append((revision.name, mode, corner, step, dict(common, **plan[step])))
    # Sessions with the same inputs run once
    unique = {}
    for revision_name, mode, corner, step, settings in steps:
        key = tuple(sorted(settings.items()))
        if key not in unique:
            unique[key] = Session(f"{revision_name}.{mode}.{corner}.{step}", settings)
        sessions[revision_name, mode, corner, step] = unique[key]
    run_all(list(unique.values()), args.work, args.design, args.jobs, timer)

    # The parts of each difference
    gap_rows, port_rows, reference_rows, session_rows, tsv = [], [], [], [], []
    worst_gap = {"setup": 0.0, "hold": 0.0}
    for revision in revisions:
        for mode in MODES:
            for corner in CORNERS:
                get = lambda step, kind="worst", side="max": sessions[revision.name, mode, corner, step].facts[kind, "default", side]
                for check, side in CHECKS:
                    reader_value = sessions[revision.name, mode, "reader"].facts["worst", corner, side][0]
                    value = {step: get(step, "worst", side)[0] for step in STEPS}
                    final = signoff[revision.name][mode, corner, check]
                    parts = {
                        "session": value["views"] - reader_value,
                        "extraction": value["extraction"] - value["views"],
                        "rc": value["rc"] - value["extraction"],
                        "constraints": value["signoff"] - value["rc"],
                        "remainder": final - value["signoff"],
                    }
                    alone = value["constraints_alone"] - value["views"]
                    own = sessions[revision.name, mode, "own"].facts["worst", corner, side][0]
                    session_rows.append([revision.name, mode, corner, check, fmt(parts["session"]),
                                         fmt(own - reader_value), fmt(value["views"] - own)])
                    total = final - reader_value
                    if abs(sum(parts.values()) - total) > 1e-6:
                        raise Fault("the parts do not add up")
                    worst_gap[check] = max(worst_gap[check], abs(total))
                    gap_rows.append([revision.name, mode, corner, check, f"{reader_value:+.3f}", fmt(parts["session"]),
                                     fmt(parts["extraction"]), fmt(parts["rc"]), fmt(parts["constraints"]),
                                     fmt(alone), fmt(parts["remainder"]), f"{final:+.3f}", fmt(total)])
                    tsv.append("\t".join([revision.name, mode, corner, check, f"{reader_value:.6f}"]
                                         + [f"{parts[name]:.6f}" for name in parts] + [f"{alone:.6f}", f"{final:.6f}"]))
                    ports = []
                    for step in ("views", "signoff"):
                        slacks = [get(step, kind, side)[0] for kind in ("inputs", "outputs")]
                        ports.append(min(slack for slack in slacks if slack is not None))
                    port_rows.append([revision.name, mode, corner, check, fmt(ports[0]), fmt(ports[1]),
                                      fmt(ports[1] - ports[0])])
                compare = sdc[revision.name, mode, corner]
                facts = sessions[revision.name, mode, corner, "signoff"].facts
                for clock in sorted(compare["references"]["views"]):
                    ours = compare["references"]["views"][clock]
                    theirs = compare["references"]["signoff"].get(clock)
                    if theirs is None:
                        raise Fault(f"{revision.name} {mode} {corner}: the sign-off's constraints have no reference for {clock}")
                    arrival_ours = facts["reference", "default", ours][1]
                    arrival_theirs = facts["reference", "default", theirs][1]
                    reference_rows.append([revision.name, mode, corner, clock, ours, f"{arrival_ours:.3f}",
                                           theirs, f"{arrival_theirs:.3f}", f"{arrival_ours - arrival_theirs:+.3f}"])

    header = ["revision", "mode", "corner", "check", "views", "session", "extraction", "RC corner",
              "constraints", "(alone)", "remainder", "sign-off", "difference"]
    text = [f"Run: {args.label}", "",
            rst_table("Worst slack, hand-off reading and sign-off, and the parts of the difference (ns)", header, gap_rows),
            rst_table("The session's part: the reader's typical scene sharing the SPEF read as slow, "
                      "and the rest (ns)",
                      ["revision", "mode", "corner", "check", "session", "shared SPEF", "rest"], session_rows),
            rst_table("Worst slack of port paths in sta, one corner a session, on the hand-off's inputs and on "
                      "the sign-off's (ns)",
                      ["revision", "mode", "corner", "check", "hand-off", "sign-off", "difference"], port_rows),
            rst_table("Reference registers of the port budgets and their clock arrival on the sign-off's SPEF (ns)",
                      ["revision", "mode", "corner", "clock", "hand-off register", "arrival", "sign-off register",
                       "arrival", "difference"], reference_rows)]
    settings = sorted({session.facts["settings"] for session in unique.values()})
    text.append(f"sta settings in every session: {'; '.join(settings)}\n")
    for revision in revisions:
        for key in (("views", "slow"), ("views", "fast"), ("signoff", "slow"), ("signoff", "typ"), ("signoff", "fast")):
            if (revision.name, *key) in units:
                c_value, c_unit = units[revision.name, *key]["C"]
                text.append(f"{revision.name}: {key[0]} SPEF {key[1]}: C_UNIT {c_value} {c_unit}")
    text.append("")
    text.extend(extraction_notes)
    text.append("")
    for revision in revisions:
        for mode in MODES:
            for corner in CORNERS:
                compare = sdc[revision.name, mode, corner]
                extra = compare["only_views"][:3] + compare["only_signoff"][:3]
                text.append(f"{revision.name} {mode} {corner}: SDC lines that differ other than in the reference register: "
                            f"{len(compare['only_views'])} hand-off, {len(compare['only_signoff'])} sign-off"
                            + (f"; e.g. {extra}" if extra else ""))
    text.append("")
    for revision in revisions:
        for mode in MODES:
            for corner in CORNERS:
                for step in STEPS:
                    facts = sessions[revision.name, mode, corner, step].facts
                    for side in ("max", "min"):
                        slack, end, start = facts["worst", "default", side]
                        text.append(f"{revision.name} {mode} {corner} {step} {side}: {slack:+.6f} ns, {start} -> {end}")
    report = "\n".join(text) + "\n"
    with open(os.path.join(args.work, "gap.txt"), "w") as handle:
        handle.write(report)
    with open(os.path.join(args.work, "gap.tsv"), "w") as handle:
        handle.write("revision\tmode\tcorner\tcheck\tviews\tsession\textraction\trc\tconstraints\tremainder"
                     "\tconstraints_alone\tsignoff\n" + "\n".join(tsv) + "\n")
    print(report)
    say(f"largest difference {worst_gap['setup']:.3f} ns setup, {worst_gap['hold']:.3f} ns hold; "
        f"table in {os.path.join(args.work, 'gap.txt')}")
    say("PASS")


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError, ValueError, KeyError, json.JSONDecodeError) as fault:
        say(f"cannot run: {fault}")
        say("FAIL")
        sys.exit(1)

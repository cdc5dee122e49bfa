#!/usr/bin/env python3
# ============================================================================
# grades.py: the speed grades' figures, the same in every file that holds them
# ============================================================================
# Usage: grades.py [--root DIR]
#
# One layout per revision is signed off in two speed grades (constraints/
# grades.mk), and each grade's clock periods and reset release bound stand
# in several files, which this check compares with the grade's figures in
# grades.mk, as make evaluates them (flow/config.mk, then grades.mk, as the
# Makefile includes them):
#
#   grades.mk     aclk twice clk; the reset release at most half a clk
#                 cycle; the flow's default grade the fastest
#   limits        each grade's locked limits (GRADE_LIMITS_*): the periods
#                 of clk and aclk in the functional mode
#   configs       each level's configuration in each grade (signoff/NAME.toml
#                 and what it includes): the grade's limits and no other,
#                 the grade's three values as the variables of every mode
#                 that reads the functional constraints, the grade's design
#                 description (the fixed one for the fixed levels), a power
#                 workload that names that description's workload run, and
#                 the same shared files as the level's configuration in the
#                 other grades; no other configuration in signoff/
#   designs       each grade's design descriptions (GRADE_DESIGN_*,
#                 GRADE_FIX_DESIGN_*): clock periods and targets; the period
#                 of every bench run, which is the run's first +period_ns,
#                 or tb/run_bench.sh's own period where the run gives none
#                 (the bench reads the first, and the script appends its
#                 own last); and, apart from clocks and periods, the same
#                 function, files and runs as the first grade's description
#
# Prints a line for each part and exits 1 on any mismatch, and when a file
# is missing or can't be read or make can't evaluate the grades.

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

SDC_FUNC_VARIABLES = ("LMX_CLK_PERIOD", "LMX_ACLK_PERIOD", "LMX_RST_MAX_DELAY")
BENCH_SCRIPT = "tb/run_bench.sh"
PRINT_RULE = (
    'grades-print: ; @printf "%s\\n" "GRADES $(GRADES)" "GRADE $(GRADE)" "DESIGN $(DESIGN)" '
    '"SDC_FUNC $(SDC_FUNC)" "LEVELS $(GRADE_LEVELS)" '
    '$(foreach g,$(GRADES),"GRADE_$(g) $(GRADE_CLK_$(g)) $(GRADE_ACLK_$(g)) $(GRADE_RST_$(g)) '
    '$(GRADE_LIMITS_$(g)) $(GRADE_DESIGN_$(g)) $(GRADE_FIX_DESIGN_$(g)) '
    '$(foreach l,$(GRADE_LEVELS),$(l)=$(call grade_level,$(g),$(l)))") '
    '"DERIVATIVES $(DERIVATIVES)" '
    '$(foreach d,$(DERIVATIVES),"DERIVATIVE_$(d) $(DERIVATIVE_GRADE_$(d)) $(DERIVATIVE_LIMITS_$(d)) '
    '$(DERIVATIVE_DESIGN_$(d))")'
)


class CannotRun(Exception):
    pass


class Check:
    def __init__(self, root):
        self.root = root
        self.faults = []

    def path(self, name):
        return os.path.join(self.root, name)

    def fault(self, text):
        self.faults.append(text)
        print(f"grades: mismatch: {text}")

    def toml(self, name):
        try:
            with open(self.path(name), "rb") as handle:
                return tomllib.load(handle)
        except OSError as error:
            raise CannotRun(f"can't read {name}: {error.strerror}")
        except tomllib.TOMLDecodeError as error:
            raise CannotRun(f"can't read {name}: {error}")

    def json(self, name):
        try:
            with open(self.path(name)) as handle:
                return json.load(handle)
        except OSError as error:
            raise CannotRun(f"can't read {name}: {error.strerror}")
        except ValueError as error:
            raise CannotRun(f"can't read {name}: {error}")


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise CannotRun(f"{what}: {text!r} is not a number")


def same(one, other):
    return abs(one - other) < 1e-9


# ----------------------------------------------------------------------------
# The grades as make evaluates them
# ----------------------------------------------------------------------------
def read_grades(check):
    # A parent make's command line (MAKEFLAGS) and a grade in the
    # environment would change what make gives; the files alone count here
    env = {key: value for key, value in os.environ.items()
           if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "GRADE") + SDC_FUNC_VARIABLES}
    command = ["make", "-s", "--no-print-directory", "-C", check.root, "-f", "flow/config.mk",
               "-f", "constraints/grades.mk", "--eval", PRINT_RULE, "grades-print"]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"make: {error}")
    if result.returncode != 0:
        raise CannotRun(f"make can't evaluate constraints/grades.mk: {result.stderr.strip()[-300:]}")
    table = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(" ")
        table[key] = value.split()
    for key in ("GRADES", "GRADE", "DESIGN", "SDC_FUNC", "LEVELS"):
        if not table.get(key):
            raise CannotRun(f"constraints/grades.mk gives no {key}")
    grades = {}
    for grade in table["GRADES"]:
        words = table.get(f"GRADE_{grade}", [])
        if len(words) != 6 + len(table["LEVELS"]):
            raise CannotRun(f"constraints/grades.mk: grade {grade}: periods, reset bound, limits, design "
                            f"descriptions or levels missing ({' '.join(words)})")
        clk, aclk, rst = (number(word, f"grade {grade}") for word in words[:3])
        levels = dict(word.split("=", 1) for word in words[6:])
        grades[grade] = {"clk": clk, "aclk": aclk, "rst": rst, "limits": words[3], "design": words[4],
                         "fix_design": words[5], "levels": levels}
    derivatives = {}
    for name in table.get("DERIVATIVES", []):
        words = table.get(f"DERIVATIVE_{name}", [])
        if len(words) != 3:
            raise CannotRun(f"constraints/grades.mk: derivative {name}: grade, limits or design description "
                            f"missing ({' '.join(words)})")
        if words[0] not in grades:
            raise CannotRun(f"constraints/grades.mk: derivative {name}: {words[0]} is not a grade")
        derivatives[name] = {"grade": words[0], "limits": words[1], "design": words[2]}
    return grades, table["GRADE"][0], table["DESIGN"][0], table["SDC_FUNC"][0], table["LEVELS"], derivatives


def check_grades_mk(check, grades, flow_grade):
    for grade, figures in grades.items():
        clk, aclk, rst = figures["clk"], figures["aclk"], figures["rst"]
        if not same(aclk, 2 * clk):
            check.fault(f"constraints/grades.mk: grade {grade}: aclk {aclk:g} ns is not twice clk {clk:g} ns")
        if not 0 < rst <= clk / 2:
            check.fault(f"constraints/grades.mk: grade {grade}: reset release bound {rst:g} ns is not within "
                        f"half a clk cycle ({clk / 2:g} ns)")
    if flow_grade not in grades:
        check.fault(f"constraints/grades.mk: the flow's grade {flow_grade} is none of {' '.join(grades)}")
    else:
        fastest = min(grades, key=lambda grade: grades[grade]["clk"])
        if flow_grade != fastest:
            check.fault(f"constraints/grades.mk: the flow closes at {flow_grade}, not at the fastest grade {fastest}")
    print(f"grades: grades.mk: " + "; ".join(
        f"{grade} clk {f['clk']:g} ns, aclk {f['aclk']:g} ns, reset release {f['rst']:g} ns"
        for grade, f in grades.items()) + f"; the flow closes at {flow_grade}")


# ----------------------------------------------------------------------------
# Locked limits
# ----------------------------------------------------------------------------
def clock_period(limits, name):
    """The period of the first functional-mode entry that names the clock."""
    for entry in limits.get("timing", {}).get("clock", []):
        modes = entry.get("modes")
        if entry.get("name") == name and (modes is None or "func" in modes):
            return entry.get("period_ns")
    return None


def check_limits(check, grade, figures):
    name = figures["limits"]
    limits = check.toml(name)
    for clock in ("clk", "aclk"):
        period = clock_period(limits, clock)
        if period is None:
            check.fault(f"{name}: no functional period of {clock}")
        elif not same(number(period, f"{name}: {clock}"), figures[clock]):
            check.fault(f"{name}: {clock} period {period:g} ns, the grade {grade} gives {figures[clock]:g}")
    print(f"grades: {grade}: limits {name}: clk {clock_period(limits, 'clk')} ns, aclk {clock_period(limits, 'aclk')} ns")


# ----------------------------------------------------------------------------
# Design descriptions and their bench runs
# ----------------------------------------------------------------------------
def script_period(check):
    try:
        text = open(check.path(BENCH_SCRIPT)).read()
    except OSError as error:
        raise CannotRun(f"can't read {BENCH_SCRIPT}: {error.strerror}")
    found = re.findall(r"^period_ns=([0-9.]+)\s*$", text, re.M)
    if len(found) != 1:
        raise CannotRun(f"{BENCH_SCRIPT}: {len(found)} lines period_ns=..., not one")
    return number(found[0], BENCH_SCRIPT)


def run_words(entry, where):
    try:
        words = shlex.split(entry)
    except ValueError:
        raise CannotRun(f"{where}: can't split the run {entry!r}")
    if not words or not all(word.startswith("+") for word in words):
        raise CannotRun(f"{where}: the run {entry!r} is not a list of plusargs")
    return words


def run_name(words):
    """A run's name as the sign-off command gives it: its plusargs without +, joined by commas."""
    return ",".join(re.sub(r"(?<==).*/", "", word[1:]) for word in words)


def first_period(words):
    for word in words:
        if word.startswith("+period_ns="):
            return word.split("=", 1)[1]
    return None


def without_periods(design):
    """The description with its clock periods and the runs' periods left out."""
    copy = json.loads(json.dumps(design))
    for clock in copy.get("clocks") or []:
        clock.pop("period_ns", None)
        clock.pop("target_ns", None)
    bench = copy.get("bench") or {}
    bench["plusargs"] = [" ".join(word for word in shlex.split(entry) if not word.startswith("+period_ns="))
                         for entry in bench.get("plusargs") or []]
    return copy


def check_design(check, grade, figures, name, bench_period):
    design = check.json(name)
    clocks = {clock.get("port"): clock for clock in design.get("clocks") or [] if isinstance(clock, dict)}
    for port in ("clk", "aclk"):
        clock = clocks.get(port)
        if clock is None:
            check.fault(f"{name}: no clock {port}")
            continue
        for key in ("period_ns", "target_ns"):
            if not same(number(clock.get(key), f"{name}: {port} {key}"), figures[port]):
                check.fault(f"{name}: {port} {key} {clock.get(key)}, the grade {grade} gives {figures[port]:g}")
    first = (design.get("clocks") or [{}])[0]
    if first.get("port") != "clk":
        check.fault(f"{name}: the first clock is {first.get('port')}, not clk, whose period the sign-off "
                    f"adds to every run")
    entries = (design.get("bench") or {}).get("plusargs") or []
    if not entries:
        check.fault(f"{name}: the bench has no runs")
    runs = {}
    for entry in entries:
        words = run_words(entry, name)
        runs[run_name(words)] = words
        stated = first_period(words)
        period = number(stated, f"{name}: {entry}") if stated is not None else bench_period
        if not same(period, figures["clk"]):
            where = f"its +period_ns={stated}" if stated is not None else f"{BENCH_SCRIPT}'s {bench_period:g} ns"
            check.fault(f"{name}: run {run_name(words)} runs at {period:g} ns ({where}), the grade {grade} "
                        f"gives {figures['clk']:g}")
    print(f"grades: {grade}: design {name}: clk {clocks.get('clk', {}).get('period_ns')} ns, "
          f"aclk {clocks.get('aclk', {}).get('period_ns')} ns, {len(entries)} bench runs")
    return design, runs


# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------
def read_config(check, name, seen=()):
    """The configuration's own tables and those of every file it includes,
    in include order, with the files' names."""
    if name in seen:
        raise CannotRun(f"{name} includes itself")
    config = check.toml(name)
    parts = []
    includes = config.get("include", [])
    for other in [includes] if isinstance(includes, str) else includes:
        parts += read_config(check, other, (*seen, name))
    return parts + [(name, config)]


def check_config(check, grade, figures, level, config_name, design_name, runs, sdc_func):
    file = f"signoff/{config_name}.toml"
    parts = read_config(check, file)
    tables = [table for _, table in parts]
    limits = [source for source, _ in parts if source.endswith(".limits.toml")]
    if limits != [figures["limits"]]:
        check.fault(f"{file}: includes the limits {', '.join(limits) or 'none'}, not {figures['limits']} alone")
    if any("name" in table for table in tables):
        check.fault(f"{file}: sets a name; the configuration's name is its file's")
    designs = [table["design"] for table in tables if "design" in table]
    if designs != [design_name]:
        check.fault(f"{file}: design {', '.join(designs) or 'none'}, the grade {grade} gives {design_name} "
                    f"to the level {level}")
    modes = [mode for table in tables for mode in table.get("mode", [])]
    reading = [mode for mode in modes if sdc_func in (mode.get("sdc") or [])]
    if not reading:
        check.fault(f"{file}: no mode reads {sdc_func}")
    for mode in reading:
        variables = mode.get("vars") or {}
        for variable, key in zip(SDC_FUNC_VARIABLES, ("clk", "aclk", "rst")):
            if variable not in variables:
                check.fault(f"{file}: mode {mode.get('name')}: no {variable}")
            elif not same(number(variables[variable], f"{file}: {variable}"), figures[key]):
                check.fault(f"{file}: mode {mode.get('name')}: {variable} {variables[variable]}, the grade "
                            f"{grade} gives {figures[key]:g}")
    workloads = [table["power"]["workload"] for table in tables if "workload" in table.get("power", {})]
    if len(workloads) != 1:
        check.fault(f"{file}: {len(workloads)} power workloads, not one")
    else:
        workload = workloads[0]
        words = workload.split()
        chosen = runs.get(words[0]) if words and not words[0].startswith("+") else \
            next((run for run in runs.values() if run == words), None)
        if chosen is None:
            check.fault(f"{file}: power workload {workload!r} names no run of {design_name} "
                        f"({', '.join(runs)})")
        elif "+test=workload" not in chosen:
            check.fault(f"{file}: power workload {workload!r} is not the workload run of {design_name}")
    shared = [source for source, _ in parts[:-1]
              if not source.endswith(".limits.toml") and not source.endswith(".modes.toml")]
    return shared


def check_stray_configs(check, grades, derivatives):
    known = {name for figures in grades.values() for name in figures["levels"].values()} | set(derivatives)
    folder = check.path("signoff")
    try:
        names = sorted(os.listdir(folder))
    except OSError as error:
        raise CannotRun(f"can't read signoff/: {error.strerror}")
    for name in names:
        if not name.endswith(".toml") or name.count(".") > 1:
            continue  # limits, modes and shared parts: NAME.PART.toml
        if "design" in check.toml(f"signoff/{name}") and name[:-5] not in known:
            check.fault(f"signoff/{name}: a configuration of no grade (constraints/grades.mk names "
                        f"{' '.join(sorted(known))})")


# ----------------------------------------------------------------------------
def main(argv):
    parser = argparse.ArgumentParser(description="the speed grades' figures, the same in every file")
    parser.add_argument("--root", default=".", help="the project's root (default: the current folder)")
    args = parser.parse_args(argv)
    check = Check(args.root)
    try:
        grades, flow_grade, top, sdc_func, levels, derivatives = read_grades(check)
        check_grades_mk(check, grades, flow_grade)
        bench_period = script_period(check)
        first = next(iter(grades))
        reference, shared_files = {}, {}
        for grade, figures in grades.items():
            check_limits(check, grade, figures)
            described = {}
            for kind in ("design", "fix_design"):
                name = figures[kind]
                design, runs = check_design(check, grade, figures, name, bench_period)
                described[kind] = runs
                if grade == first:
                    reference[kind] = (name, without_periods(design))
                elif without_periods(design) != reference[kind][1]:
                    check.fault(f"{name}: apart from clock periods and the runs' +period_ns, differs from "
                                f"{reference[kind][0]}")
            for level in levels:
                name = figures["levels"][level]
                kind = "fix_design" if "fix" in level else "design"
                shared = check_config(check, grade, figures, level, name, figures[kind], described[kind], sdc_func)
                if level in shared_files and shared != shared_files[level][1]:
                    check.fault(f"signoff/{name}.toml: shares {', '.join(shared)}, where "
                                f"signoff/{shared_files[level][0]}.toml shares {', '.join(shared_files[level][1])}")
                shared_files.setdefault(level, (name, shared))
            print(f"grades: {grade}: configurations {' '.join(figures['levels'].values())}")
        # Each derivative: its own limits and design description at its
        # grade's figures, and its configuration as a level of that grade's
        for name, derivative in derivatives.items():
            grade = derivative["grade"]
            figures = dict(grades[grade], limits=derivative["limits"])
            check_limits(check, grade, figures)
            _, runs = check_design(check, grade, figures, derivative["design"], bench_period)
            check_config(check, grade, figures, name, name, derivative["design"], runs, sdc_func)
            print(f"grades: {grade}: derivative {name}")
        check_stray_configs(check, grades, derivatives)
    except CannotRun as error:
        print(f"grades: FAIL: cannot run: {error}")
        return 1
    if check.faults:
        print(f"grades: FAIL: {len(check.faults)} mismatches")
        return 1
    print("grades: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

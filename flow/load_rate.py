# ============================================================================
# load_rate.py: design description and tables of make load-rate and make
# gate-rate
# ============================================================================
# Usage:
#   load_rate.py describe DESIGN.json RTL_ROOT OUT.json ROWS_DIR ROWS_NAME BENCH_FILE ...
#       Writes a copy of DESIGN.json for tb/run_bench.sh: its RTL files
#       under RTL_ROOT, BENCH_FILE ... added to the bench files, the
#       workload run alone with the plusarg +load_rate_file=ROWS_NAME, and
#       the bench define LOAD_RATE_DIR=ROWS_DIR (the folder of that file).
#   load_rate.py groups TITLE ROWS BINDS.sv DESIGN.json OUT.tsv
#       Sums the lines of the probes (flow/load_rate_probe.sv) bound by
#       BINDS.sv by unit and register: bits, lane cycles with load true,
#       lane cycles, loads per 100 cycles (the mean over the bits of the
#       instances), kind and the load condition read from BINDS.sv.
#   load_rate.py gates TITLE ROWS DESIGN.json OUT.tsv
#       Lists the enable rate of every clock gate wrapper from the lines of
#       the probes of flow/load_rate_gate_binds.sv.
#
# Exits 1 when a file is missing, a line is unparsed, a bind gives no line
# or a line no bind, a path appears twice, a probe's measured clock period
# is not the period of its clock in DESIGN.json, or a count is out of range.

import collections
import json
import os
import re
import sys

PROBE = "load_rate_probe"
PERIOD_TOLERANCE = 0.01


def fail(message):
    sys.exit(f"load_rate: FAIL: {message}")


def read_json(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def clock_periods(design):
    try:
        return {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
    except (KeyError, TypeError, ValueError) as error:
        fail(f"the design description gives no clock periods: {error}")


def describe(design_path, rtl_root, out_path, rows_dir, rows_name, bench_files):
    design = read_json(design_path)
    if "/" in rows_name:
        fail(f"the file name {rows_name} holds a folder: the bench names its logs after the plusargs")
    runs = [args for args in design["bench"]["plusargs"] if args.split()[0] == "+test=workload"]
    if len(runs) != 1:
        fail(f"{design_path} has {len(runs)} workload runs, not 1")
    if rtl_root != ".":
        design["files"] = [os.path.join(rtl_root, name) for name in design["files"]]
    for name in design["files"] + bench_files:
        if not os.path.isfile(name):
            fail(f"no file {name}")
    design["bench"]["files"] = design["bench"]["files"] + bench_files
    design["bench"]["plusargs"] = [f"{runs[0]} +load_rate_file={rows_name}"]
    design["bench"]["defines"] = (design["bench"].get("defines") or []) + [f"LOAD_RATE_DIR={rows_dir}"]
    with open(out_path, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


# The probe lines: path, register, clock, bits, lanes, loads, cycles, period, kind
def read_rows(path, periods):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    rows = []
    paths = set()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 9:
            fail(f"{path}:{number}: {len(fields)} fields, not 9: {line}")
        try:
            row = dict(path=fields[0], register=fields[1], clock=fields[2], bits=int(fields[3]),
                       lanes=int(fields[4]), loads=int(fields[5]), cycles=int(fields[6]),
                       period=float(fields[7]), kind=fields[8])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
        if row["path"] in paths:
            fail(f"{path}:{number}: {row['path']} appears twice")
        paths.add(row["path"])
        if row["cycles"] < 2 or row["bits"] < 1 or row["lanes"] < 1 or not 0 <= row["loads"] <= row["lanes"] * row["cycles"]:
            fail(f"{path}:{number}: counts out of range: {line}")
        # The clock that the probe measured
        row["measured"] = [name for name, period in periods.items()
                           if abs(row["period"] - period) <= PERIOD_TOLERANCE * period]
        if len(row["measured"]) != 1:
            fail(f"{path}:{number}: a clock period of {row['period']} ns, which is no single clock of "
                 f"{', '.join(f'{name} {period} ns' for name, period in periods.items())}")
        row["instance"] = row["path"].split(".")[-1]
        row["rate"] = row["loads"] / (row["lanes"] * row["cycles"])
        rows.append(row)
    return rows


# Balanced text from an opening parenthesis at position
def balanced(text, position, where):
    if position >= len(text) or text[position] != "(":
        fail(f"{where}: no parenthesis at: {text[position:position + 40]}")
    depth = 0
    for index in range(position, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return text[position + 1:index], index + 1
    fail(f"{where}: unbalanced parentheses")


def named_list(text, where):
    entries = {}
    position = 0
    while True:
        match = re.compile(r"\s*,?\s*\.(\w+)\s*").match(text, position)
        if not match:
            break
        value, position = balanced(text, match.end(), where)
        entries[match.group(1)] = " ".join(value.split())
    if text[position:].strip():
        fail(f"{where}: unparsed text: {text[position:].strip()}")
    return entries


def read_binds(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    binds = {}
    for statement in text.split(";"):
        if not statement.strip():
            continue
        match = re.match(rf"\s*bind\s+(\w+)\s+{PROBE}\s*#\s*", statement)
        if not match:
            fail(f"{path}: unparsed statement: {' '.join(statement.split())[:80]}")
        parameters, position = balanced(statement, match.end(), path)
        name = re.compile(r"\s*(\w+)\s*").match(statement, position)
        if not name:
            fail(f"{path}: no instance name after the parameters of a bind to {match.group(1)}")
        ports, position = balanced(statement, name.end(), path)
        if statement[position:].strip():
            fail(f"{path}: unparsed text after the bind {name.group(1)}")
        instance = name.group(1)
        if instance in binds:
            fail(f"{path}: the instance name {instance} appears twice")
        parameters = named_list(parameters, f"{path}: {instance}")
        ports = named_list(ports, f"{path}: {instance}")
        for key in ("REGISTER", "CLOCK", "KIND"):
            if key not in parameters:
                fail(f"{path}: {instance} sets no {key}")
        if "load" not in ports:
            fail(f"{path}: {instance} connects no load")
        binds[instance] = dict(unit=match.group(1), register=parameters["REGISTER"].strip('"'),
                               clock=parameters["CLOCK"].strip('"'), kind=parameters["KIND"].strip('"'),
                               condition=ports["load"])
    if not binds:
        fail(f"{path} binds no probe")
    return binds


def head(title, what):
    return [f"# {title}", f"# Written by flow/load_rate.py from the bench's workload run: {what}"]


def groups(title, rows_path, binds_path, design_path, out_path):
    periods = clock_periods(read_json(design_path))
    rows = read_rows(rows_path, periods)
    binds = read_binds(binds_path)
    sums = collections.OrderedDict((instance, []) for instance in binds)
    for row in rows:
        bind = binds.get(row["instance"])
        if bind is None:
            fail(f"{rows_path}: {row['path']} is no probe of {binds_path}")
        if row["register"] != bind["register"] or row["kind"] != bind["kind"] or row["clock"] != bind["clock"]:
            fail(f"{rows_path}: {row['path']} names {row['register']} {row['clock']} {row['kind']}, "
                 f"the bind {bind['register']} {bind['clock']} {bind['kind']}")
        if row["measured"] != [bind["clock"]]:
            fail(f"{row['path']}: the probe of a register on {bind['clock']} counts edges of {row['measured'][0]} "
                 f"({row['period']} ns)")
        sums[row["instance"]].append(row)
    missing = [f"{binds[instance]['unit']} {binds[instance]['register']}" for instance, members in sums.items()
               if not members]
    if missing:
        fail(f"{rows_path} has no line of {len(missing)} probes: {', '.join(missing)}")
    out = head(title, "register groups by unit, instances summed")
    out.append("# bits: over the unit's instances; load_cycles and cycles: lane cycles over the instances "
               "(a lane per part with its own condition); loads_per_100: loads per 100 cycles of the clock, "
               "the mean over the bits")
    out.append("\t".join(["unit", "register", "clock", "bits", "instances", "load_cycles", "cycles",
                          "loads_per_100", "kind", "condition"]))
    keys = collections.OrderedDict()
    for instance, members in sums.items():
        bind = binds[instance]
        key = (bind["unit"], bind["register"], bind["clock"])
        if key in keys:
            fail(f"{binds_path}: {' '.join(key)} has two probes")
        bits = sum(row["bits"] for row in members)
        rate = sum(row["bits"] * row["rate"] for row in members) / bits
        keys[key] = [*key, str(bits), str(len(members)), str(sum(row["loads"] for row in members)),
                     str(sum(row["lanes"] * row["cycles"] for row in members)), f"{100 * rate:.3f}", bind["kind"],
                     bind["condition"]]
    out.extend("\t".join(fields) for fields in keys.values())
    with open(out_path, "w") as file:
        file.write("\n".join(out) + "\n")
    print("\n".join(out))


def gates(title, rows_path, design_path, out_path):
    periods = clock_periods(read_json(design_path))
    rows = read_rows(rows_path, periods)
    out = head(title, "every clock gate wrapper (lmx_clkgate), its enable per 100 cycles of its clock")
    out.append("# cycles: every edge of the gate's clock, the reset's included (the wrapper has no reset)")
    out.append("\t".join(["gate", "clock", "enable_cycles", "cycles", "enables_per_100"]))
    for row in sorted(rows, key=lambda row: row["path"]):
        if row["register"] != "gclk" or row["lanes"] != 1:
            fail(f"{rows_path}: {row['path']} is no clock gate probe")
        gate = row["path"].rsplit(".", 1)[0]
        out.append("\t".join([gate, row["measured"][0], str(row["loads"]), str(row["cycles"]),
                              f"{100 * row['rate']:.3f}"]))
    with open(out_path, "w") as file:
        file.write("\n".join(out) + "\n")
    print("\n".join(out))


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "describe" and len(sys.argv) >= 8:
        describe(*sys.argv[2:7], sys.argv[7:])
    elif command == "groups" and len(sys.argv) == 7:
        groups(*sys.argv[2:])
    elif command == "gates" and len(sys.argv) == 6:
        gates(*sys.argv[2:])
    else:
        fail("usage: load_rate.py describe DESIGN.json RTL_ROOT OUT.json ROWS_DIR ROWS_NAME BENCH_FILE ... | "
             "groups TITLE ROWS BINDS.sv DESIGN.json OUT.tsv | gates TITLE ROWS DESIGN.json OUT.tsv")


main()

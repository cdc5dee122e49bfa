# ============================================================================
# clock_power.py: power of the clock network by part, and the registers that
# no clock gate serves
# ============================================================================
# Usage: clock_power.py TITLE NETWORK.tsv SIGNOFF_DIR OUT_DIR RTL.sv ...
#
# TITLE names the run and commit in the head of both outputs. NETWORK.tsv is the table of flow/clock_network.tcl for a layout, and
# SIGNOFF_DIR the sign-off command's output folder for the same layout, with
# power/instances.tsv (power of each instance in the workload),
# power/clocks.log (its groups), activity/activity.tcl (the workload's
# toggle rate of every pin) and report.json (its figures). Writes
# OUT_DIR/report.txt (the tables below) and OUT_DIR/ungated_registers.txt
# (every register that no clock gate serves, by unit and register name).
#
# With the environment variable LOAD_RATES set to a table of make load-rate
# (flow/load_rate.py: unit, register, clock, loads_per_100 and kind by
# register group, from the bench's workload), the table of ungated
# registers gets the columns "loads" (cycles in which the group loads, per
# 100 cycles of its clock) and "kind" beside "Q changes", '-' for a group
# under LOAD_RATE_BITS bits that the table does not give; a group of
# LOAD_RATE_BITS bits or more without a rate fails, and so does a missing
# or unparsed table.
#
# The sign-off puts an instance in its clock group when one of its output
# pins carries a clock, and in its sequential group when the timer counts it
# as a register; the rest is combinational, and the macros are counted apart
# from the registers. So the clock group holds the clock buffers and the
# clock gates, each with the switching of the net that it drives (wire and
# the clock pins on it); the registers' own internal power on their clock
# pins counts as sequential. The net from a clock port to the first buffer
# has no driving instance and is in no group.
#
# The spare flip-flops (flow/spares.py, spare_g<NN>_dfrbpq_0) count as the
# sign-off counts them: as registers in its sequential group, and their
# leaf and branch buffers in its clock group. The report gives them apart:
# their own power by clock, the clock cells that serve them alone, and
# their share, by count of clock pins, of the pin switching of the leaf
# nets that they share with other registers; they are left out of the
# tables of ungated registers.
#
# Exits 1 when a file is missing or unparsed, when the layout and the power
# table hold different instances, when the cells of the network are not the
# sign-off's clock group, when the registers are not its sequential group,
# or when the parts do not add up to its clock and sequential figures.

import collections
import json
import os
import re
import sys

# Parts of the clock network
PARTS = [
    ("trunk", "ungated buffers that drive buffers and clock gates only"),
    ("leaf buffers", "ungated buffers that drive register clock pins"),
    ("macro tap chains", "ungated buffers whose branch ends at macro clock pins only"),
    ("aclk root buffers", "buffers that cts.tcl adds at the aclk root"),
    ("clock gates", "integrated clock gates"),
    ("gated buffers", "buffers behind a clock gate"),
]
TOLERANCE_MW = 1e-6
LOAD_RATE_BITS = 8
SPARE = re.compile(r"spare_g\d+_[a-z0-9]+_\d+$")


def fail(message):
    sys.exit(f"clock_power: {message}")


def read_tsv(path, columns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in columns if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def plain(name):
    return name.replace("\\", "")


def read_power(path):
    power = {}
    for row in read_tsv(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        try:
            values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        except ValueError:
            fail(f"{path}: power of {row['instance']} is not a number")
        power[row["instance"]] = dict(zip(("internal", "switching", "leakage", "total"), values), cell=row["cell"])
    return power


def read_groups(path):
    groups = collections.defaultdict(set)
    periods = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if line.startswith("GROUP ") and len(words) == 3:
            groups[words[1]].add(words[2])
        elif line.startswith("CLOCK ") and len(words) == 4:
            periods[words[1]] = float(words[2]) * 1e9
        elif line.startswith("GROUP ") or line.startswith("CLOCK "):
            fail(f"{path}: unparsed line: {line}")
    if "SCRIPT FINISHED" not in lines:
        fail(f"{path} does not end with SCRIPT FINISHED")
    for group in ("clock", "sequential"):
        if not groups[group]:
            fail(f"{path} lists no instance in the group {group}")
    if not periods:
        fail(f"{path} lists no clock")
    return groups, periods


# Transitions per second of each register output, from the workload
def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    outputs = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}: unparsed line: {line}")
        name = match.group(1).replace("\\", "")
        if name.endswith(".Q"):
            outputs[name[:-2]] = float(match.group(2))
    if not outputs:
        fail(f"{path} gives no register output")
    return outputs


# Load rates by unit, register and clock, from make load-rate
def read_load_rates(path):
    try:
        lines = [line for line in open(path).read().splitlines() if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} holds no table")
    header = lines[0].split("\t")
    columns = ["unit", "register", "clock", "loads_per_100", "kind"]
    missing = [column for column in columns if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    rates = {}
    for number, line in enumerate(lines[1:], 2):
        row = dict(zip(header, line.split("\t")))
        if len(line.split("\t")) != len(header):
            fail(f"{path}: unparsed line: {line}")
        try:
            loads = float(row["loads_per_100"])
        except ValueError:
            fail(f"{path}: unparsed rate: {line}")
        if not 0 <= loads <= 100:
            fail(f"{path}: a rate out of range: {line}")
        key = (row["unit"], row["register"], row["clock"])
        if key in rates:
            fail(f"{path}: {' '.join(key)} appears twice")
        rates[key] = (loads, row["kind"])
    if not rates:
        fail(f"{path} gives no rate")
    return rates


def read_figures(path):
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {path}: {error}")
    needed = ["power_mw", "clock_power_mw", "sequential_power_mw", "macro_power_mw", "combinational_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    return figures


# Module of each instance name, from the RTL
def read_modules(paths):
    children = collections.defaultdict(dict)
    texts = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            texts[match.group(1)] = match.group(2)
    if not texts:
        fail("no module in the RTL")
    for module, body in texts.items():
        for match in re.finditer(r"\b(\w+)\s*(#\s*\()?", body):
            if match.group(1) not in texts:
                continue
            position = match.end()
            if match.group(2):
                depth = 1
                while depth and position < len(body):
                    depth += {"(": 1, ")": -1}.get(body[position], 0)
                    position += 1
            name = re.match(r"\s*(\w+)\s*\(", body[position:])
            if name:
                children[module][name.group(1)] = match.group(1)
    return children


def unit_of(register, children, top):
    module = top
    path = register.split(".")
    rest = []
    for part in path[:-1]:
        base = re.sub(r"\[\d+\]", "", part)
        if base in children[module]:
            module = children[module][base]
            rest = []
        else:
            rest.append(base)
    rest.append(re.sub(r"\[\d+\]", "", re.sub(r"\$.*", "", path[-1])))
    return module, ".".join(rest)


def examples(names):
    return f" ({', '.join(names[:3])})" if names else ""


def table(rows, header, formats):
    widths = [max(len(header[i]), *(len(format_cell(row[i], formats[i])) for row in rows)) for i in range(len(header))]
    lines = ["  ".join(h.ljust(w) if formats[i] is None else h.rjust(w)
                       for i, (h, w) in enumerate(zip(header, widths))).rstrip()]
    for row in rows:
        lines.append("  ".join(format_cell(value, formats[i]).ljust(widths[i]) if formats[i] is None
                               else format_cell(value, formats[i]).rjust(widths[i])
                               for i, value in enumerate(row)).rstrip())
    return "\n".join(lines)


def format_cell(value, form):
    return form.format(value) if form else str(value)


def main():
    if len(sys.argv) < 6:
        fail("usage: clock_power.py TITLE NETWORK.tsv SIGNOFF_DIR OUT_DIR RTL.sv ...")
    title, network_path, signoff_dir, out_dir = sys.argv[1:5]
    rtl = sys.argv[5:]

    network = read_tsv(network_path, ["kind", "instance", "cell", "clock", "gate", "level", "parent", "net",
                                      "pin_cap_ff", "wire_cap_ff", "loads_register", "loads_gate", "loads_macro",
                                      "loads_buffer", "loads_other"])
    power = read_power(os.path.join(signoff_dir, "power", "instances.tsv"))
    groups, periods = read_groups(os.path.join(signoff_dir, "power", "clocks.log"))
    figures = read_figures(os.path.join(signoff_dir, "report.json"))
    toggles = read_activity(os.path.join(signoff_dir, "activity", "activity.tcl"))
    try:
        layout = {plain(line) for line in open(network_path + ".instances").read().split()}
    except OSError as error:
        fail(f"cannot read the layout's instances: {error}")
    children = read_modules(rtl)
    load_rates = read_load_rates(os.environ["LOAD_RATES"]) if os.environ.get("LOAD_RATES") else None
    errors = []

    # The power table and the layout hold the same instances
    if set(power) != layout:
        only_power = sorted(set(power) - layout)
        only_layout = sorted(layout - set(power))
        fail(f"the power table and the layout differ: {len(only_power)} instances only in the table"
             f"{examples(only_power)}, {len(only_layout)} only in the layout{examples(only_layout)}")

    drivers = [row for row in network if row["kind"] in ("buffer", "inverter", "gate")]
    ports = [row for row in network if row["kind"] == "port"]
    sinks = [row for row in network if row["kind"] in ("register", "macro", "other")]
    for row in network:
        row["instance"] = plain(row["instance"])
        row["parent"] = plain(row["parent"])
    if not ports or not drivers:
        fail(f"{network_path} holds no clock port or no clock cell")
    others = [row["instance"] for row in sinks if row["kind"] == "other"]
    if others:
        errors.append(f"{len(others)} clock loads are no clock pin of a gate, register or macro{examples(others)}")

    # Subtree of each driver: registers and macros below it
    below = collections.defaultdict(lambda: collections.Counter())
    parent_of = {row["instance"]: row["parent"] for row in drivers}
    for row in sinks:
        node = row["parent"]
        while node in parent_of:
            below[node][row["kind"]] += 1
            node = parent_of[node]

    # Part of each cell of the network
    for row in drivers:
        name = row["instance"]
        if row["kind"] == "gate":
            part = "clock gates"
        elif row["gate"] != "-":
            part = "gated buffers"
        elif name.startswith("aclk_delay"):
            part = "aclk root buffers"
        elif below[name]["macro"] and not below[name]["register"]:
            part = "macro tap chains"
        elif int(row["loads_register"]):
            part = "leaf buffers"
        else:
            part = "trunk"
        row["part"] = part

    # The cells of the network are the sign-off's clock group
    cells = {row["instance"] for row in drivers}
    if cells != groups["clock"]:
        extra = sorted(groups["clock"] - cells)
        missing = sorted(cells - groups["clock"])
        errors.append(f"the sign-off's clock group has {len(extra)} instances outside the network"
                      f"{examples(extra)}, and the network {len(missing)} outside the group{examples(missing)}")
    registers = {row["instance"]: row for row in sinks if row["kind"] == "register"}
    macros = {row["instance"] for row in sinks if row["kind"] == "macro"}
    if set(registers) | macros != groups["sequential"]:
        extra = sorted(groups["sequential"] - set(registers) - macros)
        missing = sorted(set(registers) - groups["sequential"])
        errors.append(f"the sign-off's sequential group has {len(extra)} instances that no clock reaches"
                      f"{examples(extra)}, and {len(missing)} clocked registers are outside it{examples(missing)}")

    # Switching of each driven net, split into its wire and its pins by
    # capacitance; the net's activity is the clock's where the power gives
    # one. The supply's square is taken from the ungated buffers.
    scale = []
    for row in drivers:
        row["pin_cap"] = float(row["pin_cap_ff"])
        row["wire_cap"] = float(row["wire_cap_ff"])
        share = row["pin_cap"] / (row["pin_cap"] + row["wire_cap"]) if row["pin_cap"] + row["wire_cap"] else 0.0
        switching = power[row["instance"]]["switching"]
        row["pin_switching"] = switching * share
        row["wire_switching"] = switching - row["pin_switching"]
        if row["gate"] == "-" and row["kind"] == "buffer" and row["clock"] in periods:
            # mW = 0.5 * C * V^2 * 2 / T, C in fF, T in ns: V^2 = mW * T / C * 1e3
            capacitance = row["pin_cap"] + row["wire_cap"]
            if capacitance:
                scale.append(switching * periods[row["clock"]] / capacitance * 1e3)
    if not scale:
        fail("no ungated clock buffer to scale the switching by")
    scale.sort()
    supply_square = scale[len(scale) // 2]
    spread = (scale[-1] - scale[0]) / supply_square
    if spread > 0.01:
        errors.append(f"the switching of the ungated clock buffers does not follow their capacitance "
                      f"(V^2 from {scale[0]:.4f} to {scale[-1]:.4f}): the parasitics are not those of the power")

    # Power by part
    head = [f"# {title}", "# Written by flow/clock_power.py (make clock-power) from the sign-off's power output", ""]
    out = list(head)
    write = out.append
    clock_figure = figures["clock_power_mw"]
    sequential_figure = figures["sequential_power_mw"]
    write("Clock network power by part, in the sign-off's workload (typical corner)")
    write("")
    rows = []
    total = collections.Counter()
    for part, _ in PARTS:
        members = [row for row in drivers if row["part"] == part]
        sums = collections.Counter()
        for row in members:
            entry = power[row["instance"]]
            for key in ("internal", "switching", "leakage", "total"):
                sums[key] += entry[key]
            sums["wire"] += row["wire_switching"]
            sums["pins"] += row["pin_switching"]
        total.update(sums)
        total["cells"] += len(members)
        rows.append([part, len(members), sums["internal"], sums["wire"], sums["pins"], sums["leakage"],
                     sums["total"], 100 * sums["total"] / clock_figure])
    rows.append(["sum of the parts", total["cells"], total["internal"], total["wire"], total["pins"],
                 total["leakage"], total["total"], 100 * total["total"] / clock_figure])
    write(table(rows, ["part", "cells", "internal mW", "wire sw. mW", "pin sw. mW", "leakage mW", "total mW",
                       "% of clock"],
                [None, "{}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.5f}", "{:.3f}", "{:.1f}"]))
    write("")
    write(f"sign-off clock_power_mw {clock_figure:.3f} mW; sum of the parts {total['total']:.3f} mW; "
          f"difference {total['total'] - clock_figure:+.6f} mW")
    if abs(total["total"] - clock_figure) > TOLERANCE_MW:
        errors.append(f"the parts add up to {total['total']:.6f} mW, the sign-off's clock power is "
                      f"{clock_figure:.6f} mW")
    for row in ports:
        capacitance = float(row["pin_cap_ff"]) + float(row["wire_cap_ff"])
        uncounted = 0.5 * capacitance * supply_square * 2 / periods.get(row["clock"], float("inf")) * 1e-3
        write(f"port net {row['net']}: {capacitance:.1f} fF, about {uncounted * 1e3:.1f} uW of switching "
              f"that no group counts (no cell drives it)")
    write("wire sw. and pin sw. split each driven net's switching by its wire and pin capacitance; "
          f"V^2 = {supply_square:.4f} from the ungated buffers")
    write("")
    for part, meaning in PARTS:
        write(f"  {part}: {meaning}")
    write("")

    # Cells by part and size, with the loads of their nets
    write("Cells by part, clock and master")
    write("")
    rows = []
    keys = sorted({(row["part"], row["clock"], row["cell"]) for row in drivers},
                  key=lambda key: ([p for p, _ in PARTS].index(key[0]), key[1], key[2]))
    for key in keys:
        members = [row for row in drivers if (row["part"], row["clock"], row["cell"]) == key]
        rows.append([*key, len(members),
                     sum(int(row["loads_register"]) + int(row["loads_gate"]) + int(row["loads_macro"])
                         + int(row["loads_buffer"]) for row in members) / len(members),
                     sum(row["wire_cap"] for row in members) / len(members),
                     sum(row["pin_cap"] for row in members) / len(members),
                     sum(power[row["instance"]]["total"] for row in members)])
    write(table(rows, ["part", "clock", "cell", "cells", "mean loads", "mean wire fF", "mean pin fF", "total mW"],
                [None, None, None, "{}", "{:.1f}", "{:.1f}", "{:.1f}", "{:.3f}"]))
    write("")

    # Levels of the ungated trees
    write("Ungated buffers by clock and level (level 1 drives the port's net's load)")
    write("")
    rows = []
    for clock in sorted({row["clock"] for row in drivers}):
        for level in sorted({int(row["level"]) for row in drivers if row["clock"] == clock}):
            members = [row for row in drivers if row["clock"] == clock and int(row["level"]) == level
                       and row["gate"] == "-" and row["kind"] != "gate"]
            if members:
                parts = collections.Counter(row["part"] for row in members)
                rows.append([clock, level, len(members), sum(power[row["instance"]]["total"] for row in members),
                             ", ".join(f"{count} {part}" for part, count in sorted(parts.items()))])
    write(table(rows, ["clock", "level", "cells", "total mW", "parts"], [None, "{}", "{}", "{:.3f}", None]))
    write("")

    # Registers, gated and ungated
    sequential = sum(power[name]["total"] for name in registers)
    write("Registers (the sign-off's sequential group, macros apart)")
    write("")
    write(f"sign-off sequential_power_mw {sequential_figure:.3f} mW; its registers in the network "
          f"{sequential:.3f} mW; difference {sequential - sequential_figure:+.6f} mW")
    if abs(sequential - sequential_figure) > TOLERANCE_MW:
        errors.append(f"the registers add up to {sequential:.6f} mW, the sign-off's sequential power is "
                      f"{sequential_figure:.6f} mW")
    rows = []
    spare_registers = {name: row for name, row in registers.items() if SPARE.match(name)}
    for clock in sorted({row["clock"] for row in registers.values()}):
        for gated in (False, True, None):
            members = [name for name, row in registers.items()
                       if row["clock"] == clock and (row["gate"] != "-") == gated and name not in spare_registers] \
                if gated is not None else [name for name, row in spare_registers.items() if row["clock"] == clock]
            if members:
                mw = sum(power[name]["total"] for name in members)
                label = "spare" if gated is None else "gated" if gated else "ungated"
                rows.append([clock, label, len(members), mw, 100 * mw / sequential_figure,
                             mw / len(members) * 1e3])
    write(table(rows, ["clock", "clock gate", "registers", "total mW", "% of seq.", "uW each"],
                [None, None, "{}", "{:.3f}", "{:.1f}", "{:.2f}"]))
    write("spare: the spare flip-flops (flow/spares.py), ungated, on the root nets of their clocks")
    write("")

    # Spare flip-flops and the clock cells that serve them
    write("Spare flip-flops")
    write("")
    spare_below = collections.Counter()
    direct = collections.Counter()
    for name, row in spare_registers.items():
        direct[row["parent"]] += 1
        node = row["parent"]
        while node in parent_of:
            spare_below[node] += 1
            node = parent_of[node]
    alone = [row for row in drivers if spare_below[row["instance"]]
             and spare_below[row["instance"]] == below[row["instance"]]["register"] + below[row["instance"]]["macro"]]
    alone_names = {row["instance"] for row in alone}
    shared = [row for row in drivers if direct[row["instance"]] and row["instance"] not in alone_names]
    alone_mw = sum(power[row["instance"]]["total"] for row in alone)
    shared_mw = sum(row["pin_switching"] * direct[row["instance"]] / int(row["loads_register"]) for row in shared)
    own_mw = sum(power[name]["total"] for name in spare_registers)
    write(f"spare flip-flops: {len(spare_registers)} ("
          + ", ".join(f"{sum(1 for row in spare_registers.values() if row['clock'] == clock)} on {clock}"
                      for clock in sorted({row["clock"] for row in spare_registers.values()}))
          + f"), {own_mw:.3f} mW of their own in the sign-off's sequential group")
    write(f"clock cells that serve spare flip-flops alone: {len(alone)}, {alone_mw:.3f} mW in the clock group"
          + examples(sorted(alone_names)))
    write(f"share of the pin switching of {len(shared)} leaf nets shared with other registers, by count of clock "
          f"pins: {shared_mw:.3f} mW")
    write(f"spare flip-flops in all: {own_mw + alone_mw + shared_mw:.3f} mW")
    write("")

    # Ungated registers by unit and by register
    units = collections.defaultdict(lambda: collections.Counter())
    names = collections.defaultdict(lambda: collections.Counter())
    for name, row in registers.items():
        if name in spare_registers:
            continue
        module, register = unit_of(name, children, "lmx")
        key = "gated" if row["gate"] != "-" else "ungated"
        units[module][key] += 1
        units[module][key + "_mw"] += power[name]["total"]
        if key == "ungated":
            if name not in toggles:
                errors.append(f"the workload gives no activity for {name}.Q")
                continue
            names[(module, register, row["clock"])]["bits"] += 1
            names[(module, register, row["clock"])]["mw"] += power[name]["total"]
            names[(module, register, row["clock"])]["changes"] += toggles[name] * periods[row["clock"]] * 1e-9
    write("Registers that no clock gate serves, by unit (module), spare flip-flops apart")
    write("")
    rows = []
    for module, counts in sorted(units.items(), key=lambda item: -item[1]["ungated_mw"]):
        rows.append([module, counts["ungated"], counts["ungated_mw"], 100 * counts["ungated_mw"] / sequential_figure,
                     counts["gated"], counts["gated_mw"]])
    rows.append(["all", sum(c["ungated"] for c in units.values()), sum(c["ungated_mw"] for c in units.values()),
                 100 * sum(c["ungated_mw"] for c in units.values()) / sequential_figure,
                 sum(c["gated"] for c in units.values()), sum(c["gated_mw"] for c in units.values())])
    write(table(rows, ["unit", "ungated", "ungated mW", "% of seq.", "gated", "gated mW"],
                [None, "{}", "{:.3f}", "{:.1f}", "{}", "{:.3f}"]))
    write("")

    # Every ungated register by name, for the table file
    listing = list(head)
    listing.append(f"Registers that no clock gate serves, by unit and register, largest power first: "
                   f"{sum(c['bits'] for c in names.values())} bits, "
                   f"{sum(c['mw'] for c in names.values()):.3f} mW of the sign-off's sequential "
                   f"{sequential_figure:.3f} mW")
    listing.append("")
    listing.append("Q changes: transitions of the register's output per 100 cycles of its clock, mean over its bits, "
                   "in the workload")
    listing.append("")
    rows = [[module, register, clock, counts["bits"], counts["mw"], 100 * counts["mw"] / sequential_figure,
             counts["mw"] / counts["bits"] * 1e3, 100 * counts["changes"] / counts["bits"]]
            for (module, register, clock), counts in sorted(names.items(), key=lambda item: (-item[1]["mw"], item[0]))]
    header = ["unit", "register", "clock", "bits", "mW", "% of seq.", "uW per bit", "Q changes"]
    formats = [None, None, None, "{}", "{:.4f}", "{:.2f}", "{:.2f}", "{:.2f}"]
    if load_rates is not None:
        listing.append(f"loads: cycles in which the group's enable or load condition is true, per 100 cycles of its "
                       f"clock, mean over its bits, in the bench's workload (make load-rate, {os.environ['LOAD_RATES']}); "
                       f"kind: enable (the condition of the RTL's if) or every-cycle (the RTL loads in every cycle; "
                       f"the rate is that of the condition under which the value can change or is used); "
                       f"'-': no rate, groups under {LOAD_RATE_BITS} bits only")
        listing.append("")
        for row in rows:
            rate = load_rates.get(tuple(row[:3]))
            if rate is None and row[3] >= LOAD_RATE_BITS:
                errors.append(f"no load rate for {row[0]} {row[1]} {row[2]} ({row[3]} bits) in {os.environ['LOAD_RATES']}")
            row.extend(rate if rate else ["-", "-"])
        header += ["loads", "kind"]
        formats += ["{}", None]
        for row in rows:
            if row[-2] != "-":
                row[-2] = f"{row[-2]:.2f}"
        listed = {tuple(row[:3]) for row in rows}
        unlisted = sorted(key for key in load_rates if key not in listed)
        if unlisted:
            listing.append(f"rates for groups that this table does not list (gated, or renamed): "
                           + ", ".join(" ".join(key) for key in unlisted))
            listing.append("")
    listing.append(table(rows, header, formats))

    for error in errors:
        write(f"FAIL {error}")
    write("CLOCK POWER FAIL" if errors else "CLOCK POWER PASS: the parts add up to the sign-off's figures")
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "report.txt"), "w") as report:
        report.write("\n".join(out) + "\n")
    with open(os.path.join(out_dir, "ungated_registers.txt"), "w") as listing_file:
        listing_file.write("\n".join(listing) + "\n")
    print("\n".join(out))
    if errors:
        sys.exit(1)


main()

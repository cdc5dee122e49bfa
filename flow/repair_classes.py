# ============================================================================
# repair_classes.py: repair buffers of a final DEF by the net that each serves
# ============================================================================
# Usage: repair_classes.py FINAL.def FIGURES.tsv LEF...
# FIGURES.tsv is written by flow/repair_nets.tcl from the same database: the
# worst setup slack through each repair cell and the slews at its pins, at
# the slow corner on the extracted parasitics. The LEF files give the pin
# directions and the cell areas.
#
# A repair cell is a cell named by the repair step that made it (rebuffer,
# load_slew, fanout, max_cap, remap and the like; flow/cell_classes.py
# counts the same cells), or a buffer of the scan-enable tree that the
# placement stage builds (flow/scan_enable_tree.tcl). Each buffer or inverter among them belongs to one
# buffer tree: the chain of buffers, inverters and delay cells between one
# driver (a gate, flip-flop, macro output, tie cell or input port) and the
# pins that it serves (gate and flip-flop inputs, macro inputs, output
# ports). Port buffers and hold delay cells in the tree are passed through
# but not counted here. A remapped gate is taken with the pins that its
# output serves. Each tree gets the first class below that fits it:
#
#   reset trees          most loads are reset or set pins of flip-flops
#   scan-enable tree     most loads are scan-enable pins
#   scan chains          every load is a scan data input
#   input ports          the driver is an input port
#   output ports         a load is an output port
#   SRAM data out        the driver is a macro data output
#   SRAM address         a load is a macro address pin
#   SRAM data in         a load is a macro data input
#   SRAM controls        a load is another macro input (enables, bit mask)
#   datapath, UNIT       by the unit of the driver (section 3 of the LMX
#                        design specification names the units)
#
# The unit of a flip-flop, macro or wrapper comes from the hierarchy in its
# name. Synthesis flattens the netlist, so a gate's name carries no unit: a
# gate takes the unit that most of the pins it drives have, and a gate whose
# loads have none takes that of most of its inputs' drivers.
#
# The spare cells (flow/spares.py, spare_g<NN>_<type>_<k>) are kept from
# repair: no repair tree may start at one or reach one, and the report
# counts them apart.
#
# Exits 1 if a file is missing or has no data, if a line of FIGURES.tsv
# cannot be read, if a repair cell has no figures or fits no tree, if a
# repair tree starts at or reaches a spare cell, or if the classes do not
# add up to the repair cells.

import collections
import re
import statistics
import sys

STEP = r"(rebuffer|load_slew|fanout|max_cap|max_length|split|wire|clone|remap)\d+$|(scan_enable_tree)_\d+_\d+$"
REPAIR = re.compile(STEP)
PASS_THROUGH = re.compile(r"(rebuffer|load_slew|fanout|max_cap|max_length|split|wire|clone|input|output|hold)\d+$"
                          r"|scan_enable_tree_\d+_\d+$")
BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv|dlygate)")
SPARE = re.compile(r"spare_g\d+_[a-z0-9]+_\d+$")

# Units of section 3, by the hierarchy in an instance name
UNITS = [
    (r"g_(wide|narrow)\[\d+\]\.u_skid\.", "lmx_in_skid"),
    (r"g_(wide|narrow)\[\d+\]\.u_seg\.", "lmx_seg"),
    (r"g_enc\[\d+\]\.", "lmx_secded_enc"),
    (r"g_queue_sp\[\d+\]\.", "lmx_queue_sp"),
    (r"u_queue_tp\.", "lmx_queue_tp"),
    (r"g_prefetch\[\d+\]\.", "lmx_prefetch"),
    (r"u_sched\.", "lmx_sched"),
    (r"u_head\.", "lmx_head"),
    (r"(u_axil|u_regs|g_words\[\d+\]|u_corrected|u_uncorrectable)\.", "lmx_axil, lmx_regs"),
    (r"u_(clk|aclk)_rst_sync\.", "reset synchronizers"),
    (r"(u_\w+_pulse\.|null_count|inject_pending)", "lmx top level"),
]
CLASS_ORDER = ["reset trees", "scan-enable tree", "scan chains", "input ports", "output ports",
               "SRAM data out", "SRAM address", "SRAM data in", "SRAM controls"]
LARGE = 500
FANOUT = 8                                     # the kit's fan-out limit


def fail(message):
    sys.exit(f"repair_classes: FAIL: {message}")


def read_lefs(paths):
    """Pin directions and areas of the masters."""
    directions = {}
    areas = {}
    for path in paths:
        macro = pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "SIZE" and macro and pin is None:
                areas[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not areas:
        fail(f"no cell in {' '.join(paths)}")
    return directions, areas


def read_def(path):
    """Components (master, location), port directions and locations, and net connections."""
    cells = {}
    ports = {}
    nets = {}
    section = None
    statement = ""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            words = text.split()
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            location = (int(place.group(1)) / 1000, int(place.group(2)) / 1000) if place else None
            cells[words[1].replace("\\", "")] = (words[2], location)
        elif section == "PINS":
            words = text.split()
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            location = (int(place.group(1)) / 1000, int(place.group(2)) / 1000) if place else None
            ports[words[1].replace("\\", "")] = (direction.group(1) if direction else "INPUT", location)
        elif section == "NETS":
            head = text.split(" + ")[0]
            name = head.split()[1].replace("\\", "")
            pins = re.findall(r"\( (\S+) (\S+) \)", head)
            nets[name] = [(instance.replace("\\", ""), pin) for instance, pin in pins]
    if not cells or not nets:
        fail(f"no COMPONENTS or NETS section in {path}")
    return cells, ports, nets


def read_figures(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t")[0] != "cell":
        fail(f"no header in {path}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            slack = None if fields[2] == "none" else float(fields[2])
            figures[fields[0]] = (slack, float(fields[3]), float(fields[4]), float(fields[5]))
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not figures:
        fail(f"no repair cell in {path}")
    return figures


def unit_of_name(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


class Layout:
    def __init__(self, cells, ports, nets, directions):
        self.cells = cells
        self.ports = ports
        self.driver = {}                       # net: (instance or None for a port, pin)
        self.loads = collections.defaultdict(list)
        self.net_of = {}                       # (instance, pin): net
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    direction = ports.get(pin, ("INPUT", None))[0]
                    if direction == "INPUT":
                        self.driver[net] = (None, pin)
                    else:
                        self.loads[net].append((None, pin))
                    continue
                if instance not in cells:
                    fail(f"net {net} names the unknown instance {instance}")
                master = cells[instance][0]
                direction = directions.get((master, pin))
                if direction is None:
                    fail(f"no direction for pin {pin} of {master}")
                self.net_of[(instance, pin)] = net
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.directions = directions
        self.master_pins = collections.defaultdict(list)
        for (master, pin), direction in directions.items():
            self.master_pins[(master, direction)].append(pin)

    def is_pass_through(self, instance):
        return instance is not None and PASS_THROUGH.match(instance) is not None \
            and BUFFER_MASTER.match(self.cells[instance][0]) is not None

    def pins_of(self, instance, direction):
        master = self.cells[instance][0]
        return [pin for pin in self.master_pins[(master, direction)] if (instance, pin) in self.net_of]

    def root(self, instance):
        """The driver ahead of a pass-through cell, through other pass-through cells."""
        seen = set()
        while self.is_pass_through(instance) and instance not in seen:
            seen.add(instance)
            inputs = self.pins_of(instance, "INPUT")
            if len(inputs) != 1:
                fail(f"{instance} has {len(inputs)} connected inputs")
            net = self.net_of[(instance, inputs[0])]
            if net not in self.driver:
                return (None, None), net
            driver = self.driver[net]
            if not self.is_pass_through(driver[0]):
                return driver, net
            instance = driver[0]
        fail(f"loop of pass-through cells at {instance}")

    def root_of_net(self, net):
        """The instance that drives a net, through pass-through cells; None for a port."""
        driver = self.driver.get(net, (None, None))
        if self.is_pass_through(driver[0]):
            driver = self.root(driver[0])[0]
        return driver[0]

    def sinks(self, net):
        """The pins behind a net, through pass-through cells, and the cells passed."""
        sinks, passed, stack = [], [], [net]
        while stack:
            for instance, pin in self.loads[stack.pop()]:
                if self.is_pass_through(instance):
                    passed.append(instance)
                    for output in self.pins_of(instance, "OUTPUT"):
                        stack.append(self.net_of[(instance, output)])
                else:
                    sinks.append((instance, pin))
        return sinks, passed

    def location(self, instance, pin):
        if instance is None:
            return self.ports.get(pin, (None, None))[1]
        return self.cells[instance][1]


def gate_units(layout):
    """Unit of every instance: from the name, else from the loads, else from the drivers."""
    units = {}
    gates = []
    for instance in layout.cells:
        unit = unit_of_name(instance)
        if unit:
            units[instance] = unit
        elif not layout.is_pass_through(instance):
            gates.append(instance)
    outputs = {gate: [layout.net_of[(gate, pin)] for pin in layout.pins_of(gate, "OUTPUT")] for gate in gates}
    inputs = {gate: [layout.net_of[(gate, pin)] for pin in layout.pins_of(gate, "INPUT")] for gate in gates}
    sinks_of = {}
    for gate in gates:
        sinks_of[gate] = [instance for net in outputs[gate] for instance, _ in layout.sinks(net)[0]
                          if instance is not None]
    for direction in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for gate in gates:
                if gate in units:
                    continue
                if direction == "loads":
                    neighbours = sinks_of[gate]
                else:
                    neighbours = [layout.root_of_net(net) for net in inputs[gate]]
                votes = collections.Counter(units[n] for n in neighbours if n in units)
                if votes:
                    units[gate] = votes.most_common(1)[0][0]
                    changed = True
    return units


def main():
    if len(sys.argv) < 4:
        fail("usage: repair_classes.py FINAL.def FIGURES.tsv LEF...")
    directions, areas = read_lefs(sys.argv[3:])
    cells, ports, nets = read_def(sys.argv[1])
    figures = read_figures(sys.argv[2])
    layout = Layout(cells, ports, nets, directions)

    repair = sorted(name for name in cells if REPAIR.match(name))
    missing = [name for name in repair if name not in figures]
    if missing:
        fail(f"{len(missing)} repair cells have no figures, first: {', '.join(missing[:5])}")
    extra = [name for name in figures if name not in cells]
    if extra:
        fail(f"{len(extra)} cells of the figures are not in the DEF, first: {', '.join(extra[:5])}")

    # Trees: a root pin with the repair cells behind it
    trees = collections.defaultdict(list)
    tree_net = {}
    for name in repair:
        if layout.is_pass_through(name):
            driver, net = layout.root(name)
        else:
            outputs = layout.pins_of(name, "OUTPUT")
            if len(outputs) != 1:
                fail(f"{name} has {len(outputs)} connected outputs")
            net = layout.net_of[(name, outputs[0])]
            driver = (name, outputs[0])
        trees[driver].append(name)
        tree_net[driver] = net
    units = gate_units(layout)

    classes = collections.defaultdict(lambda: {"trees": 0, "cells": 0, "area": 0.0, "steps": collections.Counter(),
                                               "sinks": [], "spans": [], "slacks": [], "slews": [], "wide": 0,
                                               "to": collections.Counter()})
    for driver, members in trees.items():
        net = tree_net[driver]
        sinks, passed = layout.sinks(net)
        if any(layout.is_pass_through(name) and name not in passed for name in members):
            fail(f"the tree of {driver} does not hold its cells")
        spare = [instance for instance, _ in sinks if instance and SPARE.match(instance)]
        if driver[0] and SPARE.match(driver[0]):
            spare.insert(0, driver[0])
        if spare:
            fail(f"the repair tree of {members[0]} serves the spare cell {spare[0]}")
        sink_pins = [pin for _, pin in sinks]
        sink_masters = [layout.cells[instance][0] if instance else "port" for instance, _ in sinks]
        macro_pins = [pin for (instance, pin), master in zip(sinks, sink_masters) if master.startswith("RM_IHPSG13")]
        output_ports = [pin for instance, pin in sinks if instance is None]
        reset = sum(pin in ("RESET_B", "SET_B") for pin in sink_pins)
        scan_enable = sum(pin == "SCE" for pin in sink_pins)
        scan_data = sum(pin == "SCD" for pin in sink_pins)
        driver_master = layout.cells[driver[0]][0] if driver[0] else "port"
        if driver[0] is None and driver[1] == "rst_n" or sinks and reset * 2 > len(sinks):
            label = "reset trees"
        elif driver[0] is None and driver[1] == "scan_en" or sinks and scan_enable * 2 > len(sinks):
            label = "scan-enable tree"
        elif sinks and scan_data == len(sinks):
            label = "scan chains"
        elif driver[0] is None and driver[1] is not None:
            label = "input ports"
        elif output_ports:
            label = "output ports"
        elif driver_master.startswith("RM_IHPSG13") and "DOUT" in driver[1]:
            label = "SRAM data out"
        elif any("ADDR" in pin for pin in macro_pins):
            label = "SRAM address"
        elif any("DIN" in pin for pin in macro_pins):
            label = "SRAM data in"
        elif macro_pins:
            label = "SRAM controls"
        else:
            unit = units.get(driver[0])
            if unit is None and driver[0] and driver[0].startswith("tie_"):
                unit = "tie cells"
            if unit is None:
                fail(f"no unit for the driver {driver} of {members[0]}")
            label = f"datapath, {unit}"
        entry = classes[label]
        entry["trees"] += 1
        entry["cells"] += len(members)
        entry["area"] += sum(areas[cells[name][0]] for name in members)
        for name in members:
            match = REPAIR.match(name)
            entry["steps"][match.group(1) or match.group(2)] += 1
        entry["sinks"].append(len(sinks))
        if len(sinks) > FANOUT:
            entry["wide"] += len(members)
        origin = layout.location(*driver) if driver[0] or driver[1] else None
        spans = [abs(origin[0] - point[0]) + abs(origin[1] - point[1])
                 for point in (layout.location(*sink) for sink in sinks) if origin and point]
        entry["spans"].append(max(spans) if spans else 0.0)
        slacks = [figures[name][0] for name in members if figures[name][0] is not None]
        if slacks:
            entry["slacks"].append(min(slacks))
        entry["slews"].append(max(figures[name][1] for name in members))
        for instance, _ in sinks:
            entry["to"][units.get(instance, "ports") if instance else "ports"] += 1

    total_cells = sum(entry["cells"] for entry in classes.values())
    if total_cells != len(repair):
        fail(f"classes hold {total_cells} of {len(repair)} repair cells")

    labels = [label for label in CLASS_ORDER if label in classes] + \
        sorted((label for label in classes if label not in CLASS_ORDER), key=lambda label: -classes[label]["cells"])
    print(f"{'class':<34} {'nets':>6} {'cells':>6} {'area um2':>9} {'>8 ld':>6} {'loads':>6} {'span um':>8} "
          f"{'max span':>8} {'slack ns':>8} {'<0.5 ns':>7} {'slew ns':>7}  steps")
    for label in labels:
        entry = classes[label]
        slacks = entry["slacks"]
        worst = f"{min(slacks):8.3f}" if slacks else f"{'none':>8}"
        near = sum(slack < 0.5 for slack in slacks)
        steps = ", ".join(f"{step} {count}" for step, count in entry["steps"].most_common())
        print(f"{label:<34} {entry['trees']:>6} {entry['cells']:>6} {entry['area']:>9.0f} {entry['wide']:>6} "
              f"{statistics.median(entry['sinks']):>6.0f} {statistics.median(entry['spans']):>8.0f} "
              f"{max(entry['spans']):>8.0f} {worst} {near:>7} {max(entry['slews']):>7.3f}  {steps}")
    print(f"{'repair cells':<34} {sum(e['trees'] for e in classes.values()):>6} {total_cells:>6} "
          f"{sum(e['area'] for e in classes.values()):>9.0f} {sum(e['wide'] for e in classes.values()):>6}")
    spares = [name for name in cells if SPARE.match(name)]
    print(f"{'spare cells, on no repair tree':<34} {'':>6} {len(spares):>6} "
          f"{sum(areas[cells[name][0]] for name in spares):>9.0f}")
    print()
    print("nets: buffer trees (or remapped gates); >8 ld: cells on nets of more than 8 loads, the kit's")
    print("fan-out limit; loads, span: median over the class's nets of the pins served and of the longest")
    print("distance from the driver to one of them (Manhattan, um); max span: the longest; slack: worst setup")
    print("slack through the class's cells (slow corner); <0.5 ns: nets whose worst slack is under 0.5 ns;")
    print("slew: the largest input slew of a cell in the class")
    print()
    print(f"loads served by the classes of over {LARGE} cells, by the unit of the load")
    for label in labels:
        entry = classes[label]
        if entry["cells"] > LARGE:
            print(f"  {label}: " + ", ".join(f"{unit} {count}" for unit, count in entry["to"].most_common()))


main()

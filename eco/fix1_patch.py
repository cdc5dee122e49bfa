# ============================================================================
# fix1_patch.py: the reload check of release 1.2, mapped onto spare cells
# ============================================================================
# Usage: fix1_patch.py DEF PATCH REPORT LIBERTY LEF...
#
# Reads a routed DEF of lmx (the base's or the ECO revision's final layout)
# and writes the connection changes that make the reload check of the LMX
# interface specification, section 3.5, on that layout's spare cells
# (PATCH, JSON), and the mapping with each gate's place (REPORT, text).
#
# The fixed RTL (rtl/lmx_regs.sv with LMX_RELOAD_CHECK) refuses a write to
# CREDIT_RELOAD whose mask names an enabled stream: the write's error flag
# rises, so the write changes no register and answers SLVERR. The registers
# whose next state that changes are the reload toggle and mask, which load
# only through the control group's clock gate, and the response flag
# u_axil.b_error. The patch's logic, written here by hand from that logic
# (build_logic below), is
#
#   pair_n[k]   = ~(d[2k] & e[2k] | d[2k+1] & e[2k+1])     k = 0..3
#   low/high    = ~(pair_n[0] & pair_n[1]), ~(pair_n[2] & pair_n[3])   nand
#   reload      = toggle_d ^ toggle_q                      xor
#   refused_n   = ~((low | high) & reload)                 oai21
#   gate_en'    = gate_en & refused_n                      and
#   refused     = ~refused_n                               inv
#   b_error_d'  = b_error_d | refused                      or
#
# that is, with conflict = OR over i of d[i] & e[i] and refused = reload &
# conflict: gate_en' = gate_en & ~refused, b_error_d' = b_error_d | refused.
# Each pair_n[k] is made in one of three ways (PAIRS), with lo = 2k and
# hi = 2k + 1:
#   aoi21  both = d[hi] & e[hi] (and); pair_n = ~(d[lo] & e[lo] | both)
#          (aoi21)
#   nand   n[lo] = ~(d[lo] & e[lo]), n[hi] = ~(d[hi] & e[hi]) (nand);
#          pair_n = n[lo] & n[hi] (and)
#   nor    t[lo] = d[lo] & e[lo], t[hi] = d[hi] & e[hi] (and);
#          pair_n = ~(t[lo] | t[hi]) (nor)
# d[i] is the write data register u_axil.w_data[i], e[i] the stream enable
# register u_regs.enable[i]. reload is high in the cycle of a write to
# CREDIT_RELOAD that release 1.1 accepts: the toggle register's D pin then
# holds its inverted output. gate_en is the enable of the control group's
# clock gate u_regs.u_control_gate, which then passes no edge to the reload
# toggle and mask; b_error_d is the D pin of the response flag, which takes
# the write's error flag in that cycle. The equivalence check of the fixed
# level compares the result with the fixed RTL's synthesis, and
# tests/fix1_function.py proves the written patch equal to the formula over
# every value of its 20 signals.
#
# Each function has one or more forms on the spare masters (FORMS): the
# cell, the pins that take the function's inputs and the output pin; every
# other input of the cell stays on its tie-low net, where it must be:
#   and    sg13g2_and2_1 (A, B), or sg13g2_mux2_1 with A1 = a, S = b and
#          A0 low (S ? A1 : A0)
#   nand   sg13g2_nand2_1 (A, B), sg13g2_a21oi_1 (A1, A2; B1 low) or
#          sg13g2_o21ai_1 (A1, B1; A2 low)
#   inv    sg13g2_inv_4, sg13g2_inv_1, sg13g2_nor2_1 (A; B low) or
#          sg13g2_a21oi_1 (B1; A1 and A2 low)
#   buf    sg13g2_buf_4, sg13g2_buf_1, sg13g2_or2_1 (A; B low) or
#          sg13g2_mux2_1 (A0; S and A1 low)
#   aoi21, oai21, nor, xor, or: the cell of that name alone.
# A master that the layout's spare plan lacks (sg13g2_buf_4, sg13g2_inv_4)
# is simply not found. A buf is a repeater: each net of REPEATABLE, the
# late chain's nets with one load, is driven either directly or through a
# buffer beside its driver, whichever gives the lower estimate.
# Each form is checked against its function over every input value when
# this script starts (cell functions as in the kit's Liberty, CELLS below).
#
# An existing signal may be taken from its own net or from a net that a
# chain of buffers (sg13g2_buf_*, sg13g2_dlygate*) and an even number of
# inverters (sg13g2_inv_*) drives from it: the same value. The write data
# reach the register block through such chains, where the repair and
# rebuffering steps put inverter pairs as often as buffers. Each input takes
# the one of those nets that lies nearest to it, a register's own output
# net counting WEIGHT_REGISTER times its length (below).
#
# A spare cell is free only if the router can reach its pins: some Metal1
# shape of each pin touches no other net's Metal1 and has room on Metal2,
# where no other net's wire, widened by 0.3 um, spans its whole width within
# 0.3 um of it (the other nets' wires stay where they are). Lengths are
# route lengths on a grid of GRID_UM around the macros (LEF class BLOCK),
# which no new wire may cross on Metal2 to Metal4: from a spare cell's
# centre to the nearest pin of a net that it joins, to the cell that drives
# it on a new net, and to the pin that an output takes over; between two
# spare cells of one group (spare_gNN_...) the Manhattan distance. The
# estimate of the patch is the sum of these lengths, each weighted as a
# measure of delay: the length of a net that carries a late signal
# (LATE_SIGNALS, the D-side nets that settle late in the cycle, and every
# patch net that they reach) counts WEIGHT_LATE times for each taken pin
# that its value reaches, times its driver's drive resistance against an
# sg13g2_inv_1's (DRIVE, from the given Liberty), and a repeater on a late
# net adds its stage delay (STAGE) as the length of such wire that an
# sg13g2_inv_1 drives in that time; a branch on a register's own output net
# counts WEIGHT_REGISTER times; any other length once. The gate that drives
# a taken pin may stand only within TAKEN_REACH_UM of the nearest cell that
# can take it, beside its pin. The gates are placed one by one, those that
# drive taken pins first and then in the order of the logic, each on the
# free spare cell, in any of its function's forms, that adds least to the
# estimate; then moves of a gate to a free cell, swaps of two gates' cells
# and moves of a gate with one that it drives or loads into one group's
# free cells are made while they lower it. Each pair is made as aoi21 and
# each repeatable net directly first; then each pair's way and each net's
# connection is changed while that lowers the estimate. Exits 1 if a named
# instance or pin is missing, if a gate finds no free spare cell, or if a
# spare cell is not as placed: inputs on a tie net, output open.

import array
import collections
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_def  # noqa: E402

SPARE_PREFIX = "spare_"
PATCH_NET_PREFIX = "eco_fix1_"
BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTER_PREFIXES = ("sg13g2_inv_",)
TIE_LOW = ("sg13g2_tielo", "L_LO")
GRID_UM = 10.0
# Signals that settle late in the cycle (D-side nets, driven by logic, not
# by a register); the length of a net that carries one weighs WEIGHT_LATE
# for each taken pin that its value reaches, as its wire and load slow every
# path through it
LATE_SIGNALS = ("toggle_d", "gate_en", "b_error_d")
WEIGHT_LATE = 4
# A branch on a register's own output net (pins REGISTER_OUTPUTS of
# SIGNALS) weighs WEIGHT_REGISTER per length against one on a net of the
# same value behind buffers or inverters. The registers that the patch reads
# are size-1 flip-flops whose outputs already run several hundred microns
# to their loads; a branch there adds to every path from the register and,
# at some 0.24 fF per micron at the slow corner, about 100 fF per 400 um, a
# third of the output's 300 fF limit. A buffered or inverted copy of the
# value lies beside its loads, in the register block, where the check's
# pairs are made.
REGISTER_OUTPUTS = ("Q",)
WEIGHT_REGISTER = 4

# The gate that drives a taken pin stands on a cell within TAKEN_REACH_UM
# of the route length from the pin to the nearest cell that can take that
# gate: the pin's old net, the existing late signal that the gate takes in,
# then keeps the length for which its driver was sized, and the patch's new
# wire to the pin stays as short as the spare grid allows. The late chain's
# long run, if any, is then a patch net, whose driver the estimate weighs
# (DRIVE below).
TAKEN_REACH_UM = 60

# Drive resistance of a cell's output in ns/pF (read_drive): the slope of
# its delay over the two largest loads of the Liberty tables given to the
# script (the slow corner's), at the second input slew of the table, the
# worst of its arcs, rise and fall. A late net's length weighs by its
# driver's against DRIVE_REFERENCE's, a spare cell's or the existing cell
# that drives a late signal of the design, as its delay grows with the
# product: a 650 um net costs about 1.4 ns on sg13g2_nor2_1's rise (two
# series p-devices, 9.0 ns/pF) and 0.7 ns on sg13g2_inv_1's (4.3 ns/pF).
DRIVE = {}
DRIVE_REFERENCE = "sg13g2_inv_1"
# A repeater's own delay (STAGE, its master's delay at the smallest load of
# the same tables, 0.115 ns for sg13g2_buf_1) counts as the length of wire
# that DRIVE_REFERENCE drives in that time, at WIRE_FF_PER_UM (the routed
# capacitance of the first fixed level's long patch nets at the slow
# corner: 183 fF on a net of some 750 um)
STAGE = {}
WIRE_FF_PER_UM = 0.24

# Existing signals: name -> (instance, pin)
# The write data registers sit behind a clock gate since release 1.3, so
# synthesis names them as plain flip-flops ($_DFF_PP0_), not as flip-flops
# with an enable ($_DFFE_PP0P_).
SIGNALS = {}
for bit in range(8):
    SIGNALS[f"d{bit}"] = (f"u_axil.w_data[{bit}]$_DFF_PP0_", "Q")
    SIGNALS[f"e{bit}"] = (f"u_regs.enable[{bit}]$_DFFE_PP0P_", "Q")
SIGNALS["toggle_q"] = ("u_regs.credit_reload_toggle$_DFFE_PP0P_", "Q")
SIGNALS["toggle_d"] = ("u_regs.credit_reload_toggle$_DFFE_PP0P_", "D")
SIGNALS["gate_en"] = ("u_regs.u_control_gate.u_cell", "GATE")
SIGNALS["b_error_d"] = ("u_axil.b_error$_DFFE_PP0P_", "D")

# Pins whose net the patch takes over: (instance, pin) -> patch net
TAKEN = {
    SIGNALS["gate_en"]: "gate_en_new",
    SIGNALS["b_error_d"]: "b_error_d_new",
}

# The patch's logic: (gate, function, input signals, output signal). Each
# pair of terms, ~(d[2k] & e[2k] | d[2k+1] & e[2k+1]), is made in one of
# the ways of PAIRS, which fix1_patch.py chooses for each pair.
PAIRS = ("aoi21", "nand", "nor")


def pair_logic(pair, way):
    low, high = 2 * pair, 2 * pair + 1
    output = f"pair_n_{pair}"
    if way == "aoi21":
        return [(f"and_{pair}", "and", (f"d{high}", f"e{high}"), f"both_{pair}"),
                (f"pair_{pair}", "aoi21", (f"d{low}", f"e{low}", f"both_{pair}"), output)]
    if way == "nand":
        return [(f"nand_{pair}_lo", "nand", (f"d{low}", f"e{low}"), f"term_n_{low}"),
                (f"nand_{pair}_hi", "nand", (f"d{high}", f"e{high}"), f"term_n_{high}"),
                (f"pair_{pair}", "and", (f"term_n_{low}", f"term_n_{high}"), output)]
    if way == "nor":
        return [(f"and_{pair}_lo", "and", (f"d{low}", f"e{low}"), f"term_{low}"),
                (f"and_{pair}_hi", "and", (f"d{high}", f"e{high}"), f"term_{high}"),
                (f"pair_{pair}", "nor", (f"term_{low}", f"term_{high}"), output)]
    raise ValueError(way)


# Late nets that the patch may take through a repeater: a spare buffer
# (function buf) beside the net's driver, which takes over the patch's
# loads of the net (for the design's toggle_d, whose driver then sees the
# buffer's input instead of the patch's wire); each is made "direct" first
# and changed to "repeater" where that lowers the estimate (the repeater's
# own delay counts as wire, STAGE below)
REPEATABLE = ("toggle_d", "reload", "refused")
CONNECTIONS = ("direct", "repeater")


def build_logic(ways):
    """The patch's gates with the given way of making each pair (ways[0:4])
    and of driving each net of REPEATABLE (ways[4:])"""
    logic = []
    for pair, way in enumerate(ways[:4]):
        logic += pair_logic(pair, way)
    logic += [
        ("low", "nand", ("pair_n_0", "pair_n_1"), "conflict_low"),
        ("high", "nand", ("pair_n_2", "pair_n_3"), "conflict_high"),
        ("reload", "xor", ("toggle_d", "toggle_q"), "reload"),
        ("refuse", "oai21", ("conflict_low", "conflict_high", "reload"), "refused_n"),
        ("gate", "and", ("gate_en", "refused_n"), "gate_en_new"),
        ("refused", "inv", ("refused_n",), "refused"),
        ("error", "or", ("b_error_d", "refused"), "b_error_d_new"),
    ]
    for net, connection in zip(REPEATABLE, ways[4:]):
        if connection == "direct":
            continue
        logic = [(gate, function, tuple(f"{net}_r" if signal == net else signal for signal in inputs), output)
                 for gate, function, inputs, output in logic]
        # after the gate that drives the net, or first for a signal of the
        # design
        index = next((index for index, item in enumerate(logic) if item[3] == net), -1)
        logic.insert(index + 1, (f"repeat_{net}", "buf", (net,), f"{net}_r"))
    return logic


FUNCTIONS = {
    "and": lambda a, b: a & b,
    "nor": lambda a, b: 1 - (a | b),
    "aoi21": lambda a1, a2, b1: 1 - ((a1 & a2) | b1),
    "nand": lambda a, b: 1 - (a & b),
    "xor": lambda a, b: a ^ b,
    "oai21": lambda a1, a2, b1: 1 - ((a1 | a2) & b1),
    "inv": lambda a: 1 - a,
    "or": lambda a, b: a | b,
    "buf": lambda a: a,
}

# Spare masters: inputs, output and function, as the kit's Liberty gives it
CELLS = {
    "sg13g2_and2_1": (("A", "B"), "X", lambda p: p["A"] & p["B"]),
    "sg13g2_a21oi_1": (("A1", "A2", "B1"), "Y", lambda p: 1 - ((p["A1"] & p["A2"]) | p["B1"])),
    "sg13g2_nand2_1": (("A", "B"), "Y", lambda p: 1 - (p["A"] & p["B"])),
    "sg13g2_nor2_1": (("A", "B"), "Y", lambda p: 1 - (p["A"] | p["B"])),
    "sg13g2_xor2_1": (("A", "B"), "X", lambda p: p["A"] ^ p["B"]),
    "sg13g2_o21ai_1": (("A1", "A2", "B1"), "Y", lambda p: 1 - ((p["A1"] | p["A2"]) & p["B1"])),
    "sg13g2_inv_1": (("A",), "Y", lambda p: 1 - p["A"]),
    "sg13g2_or2_1": (("A", "B"), "X", lambda p: p["A"] | p["B"]),
    "sg13g2_mux2_1": (("A0", "A1", "S"), "X", lambda p: p["A1"] if p["S"] else p["A0"]),
    "sg13g2_buf_1": (("A",), "X", lambda p: p["A"]),
    "sg13g2_buf_4": (("A",), "X", lambda p: p["A"]),
    "sg13g2_inv_4": (("A",), "Y", lambda p: 1 - p["A"]),
}

# Forms of each function: (master, the pins of the function's inputs in
# order); the other inputs stay low
FORMS = {
    "and": [("sg13g2_and2_1", ("A", "B")), ("sg13g2_mux2_1", ("A1", "S"))],
    "aoi21": [("sg13g2_a21oi_1", ("A1", "A2", "B1"))],
    "nor": [("sg13g2_nor2_1", ("A", "B"))],
    "nand": [("sg13g2_nand2_1", ("A", "B")), ("sg13g2_a21oi_1", ("A1", "A2")), ("sg13g2_o21ai_1", ("A1", "B1"))],
    "xor": [("sg13g2_xor2_1", ("A", "B"))],
    "oai21": [("sg13g2_o21ai_1", ("A1", "A2", "B1"))],
    "inv": [("sg13g2_inv_4", ("A",)), ("sg13g2_inv_1", ("A",)), ("sg13g2_nor2_1", ("A",)),
            ("sg13g2_a21oi_1", ("B1",))],
    "or": [("sg13g2_or2_1", ("A", "B"))],
    "buf": [("sg13g2_buf_4", ("A",)), ("sg13g2_buf_1", ("A",)), ("sg13g2_or2_1", ("A",)),
            ("sg13g2_mux2_1", ("A0",))],
}


def fail(message):
    sys.exit(f"fix1_patch: FAIL: {message}")


def read_drive(path, masters):
    """Drive resistance (ns/pF) and stage delay (ns) of each master's outputs
    from a Liberty file: the worst slope of its cell_rise and cell_fall
    tables over their two largest loads, and the worst delay at their
    smallest load, at the tables' second input slew"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"can't read the Liberty {path}: {error}")
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indexes = dict(re.findall(r"(index_\d)\s*\(\s*\"([^\"]+)\"", body))
        templates[match.group(1)] = (variables, indexes)
    starts = [(match.group(1), match.start()) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    drive = {}
    for index, (name, start) in enumerate(starts):
        if name not in masters:
            continue
        body = text[start:starts[index + 1][1] if index + 1 < len(starts) else len(text)]
        slopes = []
        for match in re.finditer(r"cell_(?:rise|fall)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S):
            variables, indexes = templates.get(match.group(1), ({}, {}))
            table = match.group(2)
            indexes = dict(indexes, **dict(re.findall(r"(index_\d)\s*\(\s*\"([^\"]+)\"", table)))
            if variables.get("variable_2") != "total_output_net_capacitance":
                fail(f"{path}: {name}'s delay table {match.group(1)} is not indexed by load second")
            loads = [float(value) for value in indexes["index_2"].split(",")]
            rows = [[float(value) for value in row.split(",")]
                    for row in re.findall(r"\"([^\"]+)\"", re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))]
            row = rows[1] if len(rows) > 1 else rows[0]
            slopes.append(((row[-1] - row[-2]) / (loads[-1] - loads[-2]), row[0]))
        if not slopes:
            fail(f"{path}: no delay table for {name}")
        drive[name] = (max(slope for slope, _ in slopes), max(delay for _, delay in slopes))
    missing = sorted(set(masters) - set(drive))
    if missing:
        fail(f"{path}: no cell {', '.join(missing)}")
    return drive


def check_forms():
    """Every form computes its function, with the cell's other inputs low,
    over every value of the function's inputs"""
    for function, forms in FORMS.items():
        for master, pins in forms:
            inputs, _, cell = CELLS[master]
            if len(pins) != FUNCTIONS[function].__code__.co_argcount or not set(pins) <= set(inputs):
                fail(f"form {master} {pins} of {function} does not fit the cell")
            for value in range(1 << len(pins)):
                bits = [(value >> index) & 1 for index in range(len(pins))]
                levels = {pin: 0 for pin in inputs}
                levels.update(zip(pins, bits))
                if cell(levels) != FUNCTIONS[function](*bits):
                    fail(f"form {master} {pins} is not {function} at inputs {bits}")


# Clearance of a pin from other nets' wires, in microns
CLEARANCE_UM = 0.3
BUCKET = 20000  # dbu, spatial buckets of the pins' boxes


def covered(low, high, intervals):
    """True if the intervals cover [low, high] whole."""
    reach = low
    for start, end in sorted(intervals):
        if start > reach:
            return False
        reach = max(reach, end)
        if reach >= high:
            return True
    return reach >= high


def blocked_pins(design, geometry, pins, clearance):
    """The (inst, pin) of pins that other nets' wires shut off: every Metal1
    shape of the pin touches another net's Metal1, or has other nets' Metal2
    over its whole width (each wire widened by the clearance)"""
    rects = {}
    buckets = {}
    for key, (net, shapes) in pins.items():
        for layer, rect in shapes:
            if layer != "Metal1":
                continue
            grown = (rect[0] - clearance, rect[1] - clearance, rect[2] + clearance, rect[3] + clearance)
            index = len(rects.setdefault(key, []))
            rects[key].append((rect, grown, net))
            for bx in range(grown[0] // BUCKET, grown[2] // BUCKET + 1):
                for by in range(grown[1] // BUCKET, grown[3] // BUCKET + 1):
                    buckets.setdefault((bx, by), []).append((key, index))
    near_metal1 = set()
    spans = {}
    for name, net in design.nets.items():
        for wire in design.wires(net):
            for layer, rect in geometry.wire_shapes(wire):
                if layer not in ("Metal1", "Metal2"):
                    continue
                found = set()
                for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
                    for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                        found.update(buckets.get((bx, by), ()))
                for key, index in found:
                    pin_rect, grown, pin_net = rects[key][index]
                    if name == pin_net or not eco_def.touches(rect, grown):
                        continue
                    if layer == "Metal1" and eco_def.touches(rect, pin_rect):
                        near_metal1.add((key, index))
                    elif layer == "Metal2":
                        spans.setdefault((key, index), []).append((rect[0] - clearance, rect[2] + clearance))
    blocked = set()
    for key, shapes in rects.items():
        shut = 0
        for index, (pin_rect, grown, pin_net) in enumerate(shapes):
            if (key, index) in near_metal1 or covered(pin_rect[0], pin_rect[2], spans.get((key, index), [])):
                shut += 1
        if shut == len(shapes):
            blocked.add(key)
    return blocked


class RouteGrid:
    """Route lengths around the macros: a grid of GRID_UM squares over the
    die, where a square that lies inside a macro's footprint is closed, and
    breadth-first fields of step counts from sets of points."""

    def __init__(self, design, tech, die, step):
        self.step = step
        self.x0, self.y0 = die[0], die[1]
        self.nx = (die[2] - die[0]) // step + 1
        self.ny = (die[3] - die[1]) // step + 1
        self.closed = bytearray(self.nx * self.ny)
        self.macros = []
        for inst, (master, origin, orient) in design.components.items():
            macro = tech.macros.get(master)
            if macro is None or not macro.cls.startswith("BLOCK"):
                continue
            box = eco_def.transform((0, 0, macro.size[0], macro.size[1]), origin, orient, macro.size)
            self.macros.append((inst, box))
            first_x = -(-(box[0] - self.x0) // step)
            last_x = (box[2] - self.x0) // step - 1
            first_y = -(-(box[1] - self.y0) // step)
            last_y = (box[3] - self.y0) // step - 1
            for iy in range(max(first_y, 0), min(last_y, self.ny - 1) + 1):
                row = iy * self.nx
                for ix in range(max(first_x, 0), min(last_x, self.nx - 1) + 1):
                    self.closed[row + ix] = 1
        self.fields = {}

    def cell(self, point):
        ix = min(max(int((point[0] - self.x0) // self.step), 0), self.nx - 1)
        iy = min(max(int((point[1] - self.y0) // self.step), 0), self.ny - 1)
        return iy * self.nx + ix

    def field(self, key, points):
        """Steps from the nearest of the points to every square (cached by
        key); a closed square is reached but not crossed"""
        if key in self.fields:
            return self.fields[key]
        unknown = 1 << 30
        steps = array.array("i", [unknown]) * (self.nx * self.ny)
        queue = collections.deque()
        for point in points:
            index = self.cell(point)
            if steps[index]:
                steps[index] = 0
                queue.append(index)
        nx, closed = self.nx, self.closed
        while queue:
            index = queue.popleft()
            if closed[index] and steps[index] > 0:
                continue
            near = steps[index] + 1
            ix = index % nx
            for other in (index - nx, index + nx, index - 1 if ix else -1, index + 1 if ix + 1 < nx else -1):
                if 0 <= other < len(steps) and steps[other] > near:
                    steps[other] = near
                    queue.append(other)
        self.fields[key] = steps
        return steps

    def length(self, steps, point):
        """Route length in dbu from a field's sources to a point"""
        value = steps[self.cell(point)]
        if value >= 1 << 30:
            return float("inf")
        return value * self.step


def pin_centre(geometry, inst, pin):
    return eco_def.centre([rect for _, rect in geometry.pin_shapes(inst, pin)])


def equal_nets(design, pin_nets, net):
    """The net and the nets of the same value that chains of buffers and
    inverters drive from it: a net behind an even number of inverters"""
    found = [(net, 0)]
    index = 0
    while index < len(found):
        current, inverted = found[index]
        for inst, pin in design.nets[current].connections:
            if inst == "PIN" or pin != "A":
                continue
            master = design.components[inst][0]
            if master.startswith(BUFFER_PREFIXES):
                out, parity = pin_nets.get((inst, "X")), inverted
            elif master.startswith(INVERTER_PREFIXES):
                out, parity = pin_nets.get((inst, "Y")), 1 - inverted
            else:
                continue
            if out is not None and all(out != other for other, _ in found):
                found.append((out, parity))
        index += 1
    return [name for name, inverted in found if not inverted]


def main(arguments):
    if len(arguments) < 5:
        fail("usage: fix1_patch.py DEF PATCH REPORT LIBERTY LEF...")
    check_forms()
    def_path, patch_path, report_path, liberty_path = arguments[:4]
    try:
        tech = eco_def.read_lef(arguments[4:])
        design = eco_def.Def(def_path)
    except eco_def.EcoError as error:
        fail(error)
    geometry = eco_def.Geometry(tech, design)
    units = 1000
    pin_nets = design.net_of_pin()
    components = design.components
    die = None
    for line in design.lines:
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in line.replace("(", " ").replace(")", " ").split()[1:-1]]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            break
    if die is None:
        fail(f"no DIEAREA in {def_path}")
    grid = RouteGrid(design, tech, die, int(GRID_UM * units))
    if not grid.macros:
        fail(f"no macro in {def_path}")

    def escaped(inst):
        name = next((name for name in (inst, inst.replace("[", "\\[").replace("]", "\\]")) if name in components),
                    None)
        if name is None:
            fail(f"no instance {inst} in {def_path}")
        if components[name][1] is None:
            fail(f"instance {inst} is not placed")
        return name

    # Existing signals: their nets, each with the nets of the same value, and
    # the pins of each (the pins that the patch takes over left out)
    taken_pins = {(escaped(inst), pin) for inst, pin in TAKEN}
    signal_nets = {}
    net_points = {}
    for signal, (inst, pin) in SIGNALS.items():
        name = escaped(inst)
        if (name, pin) not in pin_nets:
            fail(f"pin {inst}/{pin} is on no net in {def_path}")
        signal_nets[signal] = equal_nets(design, pin_nets, pin_nets[(name, pin)])
        for net in signal_nets[signal]:
            points = [pin_centre(geometry, other, other_pin) for other, other_pin in design.nets[net].connections
                      if other != "PIN" and (other, other_pin) not in taken_pins]
            if not points:
                fail(f"net {net} of signal {signal} keeps no instance pin")
            net_points[net] = points
    taken = {signal: pin_centre(geometry, escaped(inst), pin) for (inst, pin), signal in TAKEN.items()}
    # drive resistance of the spare masters and of the cells that drive the
    # design's late signals
    late_drivers = {}
    for signal in LATE_SIGNALS:
        for inst, pin in design.nets[signal_nets[signal][0]].connections:
            macro = tech.macros.get(components[inst][0]) if inst != "PIN" else None
            if macro is not None and macro.pins.get(pin, {}).get("direction") == "OUTPUT":
                late_drivers[signal] = macro.name
    for master, (resistance, delay) in read_drive(liberty_path, set(CELLS) | set(late_drivers.values())).items():
        DRIVE[master] = resistance
        STAGE[master] = delay
    # a register's own output net: the signal's first net where the signal is
    # a register's output pin
    register_nets = {signal_nets[signal][0] for signal, (inst, pin) in SIGNALS.items() if pin in REGISTER_OUTPUTS}

    # Spare cells by master, each checked as placed: inputs tied, output open
    tie_nets = {net for (inst, pin), net in pin_nets.items() if pin in ("L_LO", "L_HI")}
    low_nets = {net for (inst, pin), net in pin_nets.items()
                if inst != "PIN" and (components[inst][0], pin) == TIE_LOW}
    spares = {}
    spare_pins = {}
    for name, (master, origin, orient) in components.items():
        if not name.startswith(SPARE_PREFIX) or master not in CELLS:
            continue
        inputs, output, _ = CELLS[master]
        if (name, output) in pin_nets:
            fail(f"spare cell {name} drives net {pin_nets[(name, output)]}")
        for pin in inputs:
            if pin_nets.get((name, pin)) not in tie_nets:
                fail(f"spare cell {name} input {pin} is not on a tie net")
        for pin in inputs + (output,):
            spare_pins[(name, pin)] = (pin_nets.get((name, pin)), geometry.pin_shapes(name, pin))
        size = tech.macros[master].size
        spares[name] = (master, (origin[0] + size[0] // 2, origin[1] + size[1] // 2))
    if not spares:
        fail(f"no spare cell in {def_path}")
    blocked = blocked_pins(design, geometry, spare_pins, int(CLEARANCE_UM * units))
    shut = {name for name, pin in blocked}

    def forms_on(function, name):
        """The forms of a function that a spare cell can take: its other
        inputs must be on a tie-low net"""
        master = spares[name][0]
        usable = []
        for form_master, pins in FORMS[function]:
            inputs = CELLS[form_master][0]
            if form_master == master and all(pin_nets.get((name, pin)) in low_nets
                                             for pin in inputs if pin not in pins):
                usable.append(pins)
        return usable

    # Route lengths. Spare cells stand in groups (spare_gNN_...); the length
    # from a cell to another group's cell is read from that group's field,
    # within a group it is the Manhattan distance
    groups = collections.defaultdict(list)
    for name in sorted(spares):
        match = re.match(r"^spare_(g\d+)_", name)
        groups[match.group(1) if match else name].append(name)
    group_of = {name: group for group, names in groups.items() for name in names}

    def between(one, other):
        """Route length between two spare cells"""
        if group_of[one] == group_of[other]:
            return abs(spares[one][1][0] - spares[other][1][0]) + abs(spares[one][1][1] - spares[other][1][1])
        group = group_of[other]
        field = grid.field(("group", group), [spares[name][1] for name in groups[group]])
        return grid.length(field, spares[one][1])

    def input_net(signal, point):
        """The net of an existing signal that a branch to a point loads
        least, and the branch's length weighted by its driver (WEIGHT_REGISTER
        for a register's output net)"""
        best = None
        for net in signal_nets[signal]:
            length = grid.length(grid.field(("net", net), net_points[net]), point)
            if net in register_nets:
                length *= WEIGHT_REGISTER
            if best is None or length < best[1]:
                best = (net, length)
        return best

    # A logic for which some gate finds no free cell
    NO_PLACE = (float("inf"), float("inf"), {}, {}, float("inf"), 0, [])

    def place_logic(logic):
        """Places the gates of a logic on free spare cells: one by one, each
        where it adds least, then moves, swaps and moves of joined pairs
        while they lower the estimate. Returns the weighted and the plain
        estimate, the places, each gate's weighted share, the first
        placement's weighted estimate, the rounds and the late nets"""
        candidates = {}
        every = {}
        for gate, function, inputs, output in logic:
            candidates[gate] = [name for name in sorted(spares) if name not in shut and forms_on(function, name)]
            if not candidates[gate]:
                return NO_PLACE
            every[gate] = list(candidates[gate])
            if output in taken:
                # the last gate beside its taken pin
                field = grid.field(("taken", output), [taken[output]])
                nearest = min(grid.length(field, spares[name][1]) for name in candidates[gate])
                candidates[gate] = [name for name in candidates[gate]
                                    if grid.length(field, spares[name][1]) <= nearest + TAKEN_REACH_UM * units]

        def widen(gate, used):
            """A taken pin's gate whose cells within TAKEN_REACH_UM of the
            nearest are all taken by other gates stands within TAKEN_REACH_UM
            of the nearest free one instead (on the layout of commit 7e9ef0b
            the three cells beside the control gate's enable all went to
            the gates placed before it)"""
            output = gate_output[gate]
            free = [name for name in every[gate] if name not in used]
            if output not in taken or not free:
                return []
            field = grid.field(("taken", output), [taken[output]])
            nearest = min(grid.length(field, spares[name][1]) for name in free)
            candidates[gate] = [name for name in every[gate]
                                if grid.length(field, spares[name][1]) <= nearest + TAKEN_REACH_UM * units]
            return [name for name in candidates[gate] if name not in used]
        driver = {output: gate for gate, function, inputs, output in logic}
        gate_inputs = {gate: inputs for gate, function, inputs, output in logic}
        gate_output = {gate: output for gate, function, inputs, output in logic}
        gate_function = {gate: function for gate, function, inputs, output in logic}
        edges = [(driver[signal], gate) for gate, function, inputs, output in logic for signal in inputs
                 if signal in driver]
        place = {}

        # nets that carry a late signal, the taken pins that each net's value
        # reaches, and the weight of each net's length: WEIGHT_LATE for each
        # taken pin that a late net reaches, 1 for an early net
        late = set(LATE_SIGNALS)
        for gate, function, inputs, output in logic:
            if late & set(inputs):
                late.add(output)
        reach = {}
        for gate, function, inputs, output in reversed(logic):
            reach[output] = ({output} if output in taken else set()).union(
                *(reach[other_output] for other_gate, other_function, other_inputs, other_output in logic
                  if output in other_inputs))
        for signal in signal_nets:
            reach[signal] = set().union(*(reach[output] for gate, function, inputs, output in logic
                                          if signal in inputs))

        def weight(signal, weighted=True, driver=None):
            """The weight of a net's length: for a late net, WEIGHT_LATE for
            each taken pin that it reaches, times the drive resistance of
            the spare cell that drives it (driver) against DRIVE_REFERENCE"""
            if not weighted or signal not in late:
                return 1
            master = spares[driver][0] if driver is not None else late_drivers.get(signal)
            factor = DRIVE[master] / DRIVE[DRIVE_REFERENCE] if master is not None else 1
            return WEIGHT_LATE * len(reach[signal]) * factor

        def fixed_cost(gate, name, weighted=True):
            """Lengths from a gate on a spare cell to existing nets and taken pins"""
            point = spares[name][1]
            total = sum(weight(signal, weighted) * input_net(signal, point)[1]
                        for signal in gate_inputs[gate] if signal in signal_nets)
            output = gate_output[gate]
            if weighted and gate_function[gate] == "buf":
                stage_um = STAGE[spares[name][0]] / (DRIVE[DRIVE_REFERENCE] * WIRE_FF_PER_UM / 1000)
                total += weight(output, weighted) * stage_um * units
            if output in taken:
                total += weight(output, weighted, name) * grid.length(grid.field(("taken", output),
                                                                                 [taken[output]]), point)
            return total

        def gate_cost(gate, name):
            """What a gate on a spare cell adds to the weighted estimate, with
            the other gates where they are (those not yet placed count
            nothing)"""
            total = fixed_cost(gate, name)
            for one, other in edges:
                if one == gate and other in place and place[other] != name:
                    total += weight(gate_output[one], driver=name) * between(name, place[other])
                elif other == gate and one in place and place[one] != name:
                    total += weight(gate_output[one], driver=place[one]) * between(place[one], name)
            return total

        def estimate(weighted=True):
            """The sum over the gates' inputs (each new net's load counts its
            length from the driver) and the pins that outputs take over, each
            length weighted unless told otherwise"""
            return (sum(fixed_cost(gate, place[gate], weighted) for gate in place)
                    + sum(weight(gate_output[one], weighted, place[one]) * between(place[one], place[other])
                          for one, other in edges))

        # the gates that drive taken pins first, as their cells are few
        for gate, function, inputs, output in sorted(logic, key=lambda item: item[3] not in taken):
            used = set(place.values())
            free = [name for name in candidates[gate] if name not in used]
            if not free:
                free = widen(gate, used)
            if not free:
                return NO_PLACE
            place[gate] = min(free, key=lambda name: (gate_cost(gate, name), name))
        first = estimate()
        gates = [item[0] for item in logic]
        rounds = 0
        improved = True
        while improved:
            improved = False
            rounds += 1
            if rounds > 50:
                fail("the placement of the gates does not settle")
            # single moves to a free cell
            for gate in gates:
                used = set(place.values())
                now = gate_cost(gate, place[gate])
                best = min((name for name in candidates[gate] if name not in used),
                           key=lambda name: (gate_cost(gate, name), name), default=None)
                if best is not None and gate_cost(gate, best) < now - units:
                    place[gate] = best
                    improved = True
            # swaps of two gates' cells
            for index, one in enumerate(gates):
                for other in gates[index + 1:]:
                    a, b = place[one], place[other]
                    if b not in candidates[one] or a not in candidates[other]:
                        continue
                    before = estimate()
                    place[one], place[other] = b, a
                    if estimate() < before - units:
                        improved = True
                    else:
                        place[one], place[other] = a, b
            # a gate and one that it drives or loads, moved together into one
            # group's free cells
            for one, other in edges:
                kept = (place[one], place[other])
                best = (estimate() - units, kept)
                used = set(place.values()) - set(kept)
                for group, names in groups.items():
                    free = [name for name in names if name not in used]
                    for first_cell in (name for name in free if name in candidates[one]):
                        for second_cell in (name for name in free if name in candidates[other]):
                            if second_cell == first_cell:
                                continue
                            place[one], place[other] = first_cell, second_cell
                            value = estimate()
                            if value < best[0]:
                                best = (value, (first_cell, second_cell))
                place[one], place[other] = best[1]
                if best[1] != kept:
                    improved = True
        shares = {gate: gate_cost(gate, place[gate]) for gate in gates}
        return estimate(), estimate(weighted=False), dict(place), shares, first, rounds, sorted(late)

    # The way of each pair: all as aoi21 first, then each pair's way changed
    # while that lowers the estimate. A logic that finds no free cell for a
    # gate costs without bound, so another way is taken: on the layout of
    # commit 7e9ef0b other nets' wires shut off a pin of 113 of the
    # 116 spare sg13g2_a21oi_1 cells, too few for four pairs as aoi21
    ways = ["aoi21"] * 4 + ["direct"] * len(REPEATABLE)
    result = place_logic(build_logic(ways))
    tried = 1
    changed = True
    while changed:
        changed = False
        for pair in range(len(ways)):
            for way in (PAIRS if pair < 4 else CONNECTIONS):
                if way == ways[pair]:
                    continue
                trial = list(ways)
                trial[pair] = way
                other = place_logic(build_logic(trial))
                tried += 1
                if other[0] < result[0] - units:
                    ways, result = trial, other
                    changed = True
    total, wire, place, shares, first, rounds, late = result
    logic = build_logic(ways)
    if total == float("inf"):
        fail("no way of making the pairs finds a free spare cell with reachable pins for every gate, "
             "or a gate's cell can't be reached around the macros")

    # Connections: spare inputs to their signals' nets, spare outputs to new
    # nets, and the taken-over pins to the new nets
    connect = []
    new_nets = []
    mapping = []
    for gate, function, inputs, output in logic:
        name = place[gate]
        master, point = spares[name]
        pins = forms_on(function, name)[0]
        output_pin = CELLS[master][1]
        for pin, signal in zip(pins, inputs):
            net = input_net(signal, point)[0] if signal in signal_nets else PATCH_NET_PREFIX + signal
            connect.append({"inst": eco_def.unescape(name), "pin": pin, "net": eco_def.unescape(net)})
        new_nets.append(PATCH_NET_PREFIX + output)
        connect.append({"inst": eco_def.unescape(name), "pin": output_pin, "net": PATCH_NET_PREFIX + output})
        mapping.append((gate, function, master, pins, name, point, shares[gate]))
    for (inst, pin), signal in TAKEN.items():
        connect.append({"inst": inst, "pin": pin, "net": PATCH_NET_PREFIX + signal})

    with open(patch_path, "w") as out:
        json.dump({"comment": f"reload check on spare cells, written by eco/fix1_patch.py from {def_path}",
                   "new_nets": new_nets, "connect": connect}, out, indent=1)
        out.write("\n")
    with open(report_path, "w") as out:
        out.write(f"# reload check on spare cells; written by eco/fix1_patch.py from {def_path}\n")
        out.write(f"spare cells: {len(spares)} of the forms' masters, {len(shut)} with a pin that other nets' "
                  f"wires shut off\n")
        out.write(f"pairs made as: {', '.join(ways[:4])}; {', '.join(f'{net} {way}' for net, way in zip(REPEATABLE, ways[4:]))} ({tried} placements tried)\n")
        out.write(f"{'gate':<12} {'function':<8} {'master':<16} {'pins':<10} {'spare cell':<22} {'x um':>9} "
                  f"{'y um':>9} {'route um':>9}\n")
        for gate, function, master, pins, name, point, length in mapping:
            out.write(f"{gate:<12} {function:<8} {master:<16} {','.join(pins):<10} {eco_def.unescape(name):<22} "
                      f"{point[0] / units:>9.2f} {point[1] / units:>9.2f} {length / units:>9.1f}\n")
        out.write(f"route um: weighted route length around the macros on a {GRID_UM:g} um grid from the cell to "
                  f"what it joins (a new net between two cells counts for both), each net that carries a late signal "
                  f"({', '.join(late)}) {WEIGHT_LATE} times for each taken pin that it reaches\n")
        out.write("drive ns/pF (stage delay) (Liberty " + os.path.basename(liberty_path) + "): " + ", ".join(
            f"{master} {DRIVE[master]:.2f} ({STAGE[master]:.3f} ns)" for master in sorted(DRIVE)) + "; late signals' drivers: " + ", ".join(
            f"{signal} {master}" for signal, master in sorted(late_drivers.items())) + "\n")
        for signal, nets in signal_nets.items():
            out.write(f"signal {signal}: {', '.join(eco_def.unescape(net) for net in nets)}\n")
        out.write(f"{len(mapping)} spare cells rewired, {len(new_nets)} new nets, {len(connect)} pin connections, "
                  f"{wire / units:.1f} um of estimated wire, {total / units:.1f} um weighted (first placement "
                  f"{first / units:.1f} um weighted, {rounds} rounds of moves and swaps)\n")
    print(f"fix1_patch: {len(mapping)} spare cells rewired, {len(new_nets)} new nets, "
          f"{wire / units:.1f} um of estimated wire ({total / units:.1f} um weighted); {len(shut)} spare cells "
          f"shut off; pairs as {', '.join(ways[:4])}; {', '.join(f'{net} {way}' for net, way in zip(REPEATABLE, ways[4:]))}")

if __name__ == "__main__":
    main(sys.argv[1:])

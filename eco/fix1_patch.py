# ============================================================================
# fix1_patch.py: the reload check of release 1.2, mapped onto spare cells
# ============================================================================
# Usage: fix1_patch.py DEF PATCH REPORT LEF...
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
# u_axil.b_error. The patch, written here by hand from that logic:
#
#   pair_n[k]   = ~(d[2k] & e[2k] | d[2k+1] & e[2k+1])     AND2 + AOI21, k = 0..3
#   low/high    = ~(pair_n[0] & pair_n[1]), ~(pair_n[2] & pair_n[3])   NAND2
#   reload      = toggle_d ^ toggle_q                      XOR2
#   refused_n   = ~((low | high) & reload)                 OAI21
#   gate_en'    = gate_en & refused_n                      AND2
#   refused     = ~refused_n                               INV
#   b_error_d'  = b_error_d | refused                      OR2
#
# d[i] is the write data register u_axil.w_data[i], e[i] the stream enable
# register u_regs.enable[i]. reload is high in the cycle of a write to
# CREDIT_RELOAD that release 1.1 accepts: the toggle register's D pin then
# holds its inverted output. gate_en is the enable of the control group's
# clock gate u_regs.u_control_gate, which then passes no edge to the reload
# toggle and mask; b_error_d is the D pin of the response flag, which takes
# the write's error flag in that cycle. The equivalence check of the fixed
# level compares the result with the fixed RTL's synthesis.
#
# The gates are taken in the order above, each by the free spare cell of
# its type with the least sum of Manhattan distances from its pins to the
# nets that they join: to the nearest pin of an existing net, to the spare
# cell that drives a patch net, and to the pin that an output takes over.
# A spare cell is free only if the router can reach its pins: some Metal1
# shape of each pin touches no other net's Metal1 and has room on Metal2,
# where no other net's wire, widened by 0.3 um, spans its whole width within
# 0.3 um of it (the other nets' wires stay where they are). Exits 1 if a named instance or pin is missing, if no free spare cell
# of a type is left, or if a spare cell is not as placed: inputs on a tie
# net, output open.

import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_def  # noqa: E402

SPARE_PREFIX = "spare_"
PATCH_NET_PREFIX = "eco_fix1_"

# Existing signals: name -> (instance, pin)
SIGNALS = {}
for bit in range(8):
    SIGNALS[f"d{bit}"] = (f"u_axil.w_data[{bit}]$_DFFE_PP0P_", "Q")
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

# Gates: (name, master, {pin: signal}, output pin, output signal)
GATES = []
for pair in range(4):
    low, high = 2 * pair, 2 * pair + 1
    GATES.append((f"and_{pair}", "sg13g2_and2_1", {"A": f"d{high}", "B": f"e{high}"}, "X", f"both_{pair}"))
    GATES.append((f"pair_{pair}", "sg13g2_a21oi_1", {"A1": f"d{low}", "A2": f"e{low}", "B1": f"both_{pair}"},
                  "Y", f"pair_n_{pair}"))
GATES += [
    ("low", "sg13g2_nand2_1", {"A": "pair_n_0", "B": "pair_n_1"}, "Y", "conflict_low"),
    ("high", "sg13g2_nand2_1", {"A": "pair_n_2", "B": "pair_n_3"}, "Y", "conflict_high"),
    ("reload", "sg13g2_xor2_1", {"A": "toggle_d", "B": "toggle_q"}, "X", "reload"),
    ("refuse", "sg13g2_o21ai_1", {"A1": "conflict_low", "A2": "conflict_high", "B1": "reload"}, "Y", "refused_n"),
    ("gate", "sg13g2_and2_1", {"A": "gate_en", "B": "refused_n"}, "X", "gate_en_new"),
    ("refused", "sg13g2_inv_1", {"A": "refused_n"}, "Y", "refused"),
    ("error", "sg13g2_or2_1", {"A": "b_error_d", "B": "refused"}, "X", "b_error_d_new"),
]

# Pins of the spare masters: inputs, output
MASTER_PINS = {
    "sg13g2_and2_1": (["A", "B"], "X"),
    "sg13g2_a21oi_1": (["A1", "A2", "B1"], "Y"),
    "sg13g2_nand2_1": (["A", "B"], "Y"),
    "sg13g2_xor2_1": (["A", "B"], "X"),
    "sg13g2_o21ai_1": (["A1", "A2", "B1"], "Y"),
    "sg13g2_inv_1": (["A"], "Y"),
    "sg13g2_or2_1": (["A", "B"], "X"),
}


def fail(message):
    sys.exit(f"fix1_patch: FAIL: {message}")


# Clearance of a pin from other nets' wires, in microns
CLEARANCE_UM = 0.3
BUCKET = 20000  # dbu, spatial buckets of the pins' boxes


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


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


def main(arguments):
    if len(arguments) < 4:
        fail("usage: fix1_patch.py DEF PATCH REPORT LEF...")
    def_path, patch_path, report_path = arguments[:3]
    try:
        tech = eco_def.read_lef(arguments[3:])
        design = eco_def.Def(def_path)
    except eco_def.EcoError as error:
        fail(error)
    geometry = eco_def.Geometry(tech, design)
    units = 1000
    pin_nets = design.net_of_pin()
    components = design.components

    def place(inst):
        master, origin, orient = components[inst]
        if origin is None:
            fail(f"instance {inst} is not placed")
        return origin

    # Existing nets of the patch's signals, and the places of their pins
    nets = {}
    for signal, (inst, pin) in SIGNALS.items():
        escaped = next((name for name in (inst, inst.replace("[", "\\[").replace("]", "\\]")) if name in components),
                       None)
        if escaped is None:
            fail(f"no instance {inst} in {def_path}")
        if (escaped, pin) not in pin_nets:
            fail(f"pin {inst}/{pin} is on no net in {def_path}")
        nets[signal] = pin_nets[(escaped, pin)]
    taken = {}
    for (inst, pin), signal in TAKEN.items():
        escaped = next(name for name in (inst, inst.replace("[", "\\[").replace("]", "\\]")) if name in components)
        taken[signal] = place(escaped)
    net_places = {}
    for signal, net in nets.items():
        net_places[signal] = [place(inst) for inst, pin in design.nets[net].connections if inst != "PIN"]

    # Spare cells by master, each checked as placed: inputs tied, output open
    tie_nets = {net for (inst, pin), net in pin_nets.items() if pin in ("L_LO", "L_HI")}
    spares = {}
    spare_pins = {}
    for name, (master, origin, orient) in components.items():
        if not name.startswith(SPARE_PREFIX) or master not in MASTER_PINS:
            continue
        inputs, output = MASTER_PINS[master]
        if (name, output) in pin_nets:
            fail(f"spare cell {name} drives net {pin_nets[(name, output)]}")
        for pin in inputs:
            if pin_nets.get((name, pin)) not in tie_nets:
                fail(f"spare cell {name} input {pin} is not on a tie net")
        for pin in inputs + [output]:
            spare_pins[(name, pin)] = (pin_nets.get((name, pin)), geometry.pin_shapes(name, pin))
        spares.setdefault(master, []).append((name, origin))
    if not spares:
        fail(f"no spare cell in {def_path}")
    blocked = blocked_pins(design, geometry, spare_pins, int(CLEARANCE_UM * units))
    shut = {name for name, pin in blocked}

    # Each gate on the free spare cell nearest to what it joins
    used = set()
    mapping = []
    places = {}
    for gate, master, inputs, output_pin, output in GATES:
        free = [spare for spare in spares.get(master, []) if spare[0] not in used and spare[0] not in shut]
        if not free:
            fail(f"no free spare {master} with reachable pins for gate {gate}")

        def cost(spare):
            total = 0
            for signal in inputs.values():
                if signal in net_places:
                    total += min(manhattan(spare[1], point) for point in net_places[signal])
                elif signal in places:
                    total += manhattan(spare[1], places[signal])
            if output in taken:
                total += manhattan(spare[1], taken[output])
            return total

        name, origin = min(free, key=lambda spare: (cost(spare), spare[0]))
        used.add(name)
        places[output] = origin
        mapping.append((gate, master, name, origin, cost((name, origin)) / units))

    # Connections: spare inputs to their signals' nets, spare outputs to new
    # nets, and the taken-over pins to the new nets
    connect = []
    new_nets = []
    for (gate, master, inputs, output_pin, output), (_, _, name, _, _) in zip(GATES, mapping):
        for pin, signal in inputs.items():
            net = nets.get(signal, PATCH_NET_PREFIX + signal)
            connect.append({"inst": eco_def.unescape(name), "pin": pin, "net": eco_def.unescape(net)})
        new_nets.append(PATCH_NET_PREFIX + output)
        connect.append({"inst": eco_def.unescape(name), "pin": output_pin, "net": PATCH_NET_PREFIX + output})
    for (inst, pin), signal in TAKEN.items():
        connect.append({"inst": inst, "pin": pin, "net": PATCH_NET_PREFIX + signal})

    with open(patch_path, "w") as out:
        json.dump({"comment": f"reload check on spare cells, written by eco/fix1_patch.py from {def_path}",
                   "new_nets": new_nets, "connect": connect}, out, indent=1)
        out.write("\n")
    total = sum(row[4] for row in mapping)
    with open(report_path, "w") as out:
        out.write(f"# reload check on spare cells; written by eco/fix1_patch.py from {def_path}\n")
        out.write(f"spare cells: {sum(len(cells) for cells in spares.values())} of the patch's types, "
                  f"{len(shut)} with a pin that other nets' wires shut off\n")
        out.write(f"{'gate':<10} {'master':<16} {'spare cell':<30} {'x um':>9} {'y um':>9} {'wire um':>9}\n")
        for gate, master, name, origin, length in mapping:
            out.write(f"{gate:<10} {master:<16} {name:<30} {origin[0] / units:>9.2f} {origin[1] / units:>9.2f} "
                      f"{length:>9.1f}\n")
        out.write("wire um: sum of the Manhattan distances from the cell to the nets that it joins\n")
        out.write(f"existing nets: {', '.join(f'{signal}={eco_def.unescape(net)}' for signal, net in nets.items())}\n")
        out.write(f"{len(mapping)} spare cells rewired, {len(new_nets)} new nets, {len(connect)} pin connections, "
                  f"{total:.1f} um of estimated wire\n")
    print(f"fix1_patch: {len(mapping)} spare cells rewired, {len(new_nets)} new nets, "
          f"{total:.1f} um of estimated wire; {len(shut)} spare cells shut off")


if __name__ == "__main__":
    main(sys.argv[1:])

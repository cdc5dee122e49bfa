# ============================================================================
# fix1_function.py: the reload check's patch, proved against its formula
# ============================================================================
# Usage: fix1_function.py DEF PATCH LIBERTY
#
# Reads the layout that a patch of eco/fix1_patch.py was written for (DEF),
# the patch (PATCH, JSON) and the standard cells' Liberty (LIBERTY), and
# proves by exhaustive simulation that the patched netlist gives the two
# pins that the patch takes over the values of the reload check of the LMX
# interface specification, section 3.5, for every value of the check's 20
# signals (2^20 cases):
#
#   conflict    = OR over i = 0..7 of w_data[i] & enable[i]
#   refused     = (toggle_d ^ toggle_q) & conflict
#   GATE'       = gate_en & ~refused        (u_regs.u_control_gate.u_cell/GATE)
#   b_error D'  = b_error_d | refused       (u_axil.b_error$_DFFE_PP0P_/D)
#
# w_data[i] and enable[i] are the Q pins of the registers u_axil.w_data[i]
# and u_regs.enable[i]; toggle_q and toggle_d the Q and D pins of
# u_regs.credit_reload_toggle; gate_en and b_error_d the nets of the two
# taken pins before the patch. The formula is written here from the
# specification, apart from eco/fix1_patch.py.
#
# The value of each net is traced through the patched connections: a
# signal's net is its variable; a net driven by a cell is the cell's
# Liberty function of its input nets (spare cells, tie cells, and the
# buffers and inverters through which fix1_patch.py may take a signal from
# a copy of its net; an inverter's output is traced as its Liberty function,
# the inverse of its input). A net driven by anything else, a loop, a cell without a Liberty
# function or a patch that reconnects a pin other than spare cells' pins
# and the two taken pins fails the proof. Exits 1 on any difference, with
# the first input values that show it.

import collections
import json
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from eco_def import Def, EcoError  # noqa: E402

NAME = "fix1-function"
SPARE_PREFIX = "spare_"

# The write data registers sit behind a clock gate since release 1.3, so
# synthesis names them as plain flip-flops ($_DFF_PP0_).
SIGNALS = {}
for bit in range(8):
    SIGNALS[f"d{bit}"] = ("u_axil.w_data[{}]$_DFF_PP0_".format(bit), "Q")
    SIGNALS[f"e{bit}"] = ("u_regs.enable[{}]$_DFFE_PP0P_".format(bit), "Q")
SIGNALS["toggle_q"] = ("u_regs.credit_reload_toggle$_DFFE_PP0P_", "Q")
SIGNALS["toggle_d"] = ("u_regs.credit_reload_toggle$_DFFE_PP0P_", "D")
SIGNALS["gate_en"] = ("u_regs.u_control_gate.u_cell", "GATE")
SIGNALS["b_error_d"] = ("u_axil.b_error$_DFFE_PP0P_", "D")
OUTPUTS = {
    "gate_en_new": SIGNALS["gate_en"],
    "b_error_d_new": SIGNALS["b_error_d"],
}


def fail(message):
    print(f"{NAME}: FAIL: {message}")
    sys.exit(1)


def expected(values):
    conflict = numpy.zeros_like(values["d0"])
    for bit in range(8):
        conflict |= values[f"d{bit}"] & values[f"e{bit}"]
    refused = (values["toggle_d"] ^ values["toggle_q"]) & conflict
    return {"gate_en_new": values["gate_en"] & ~refused,
            "b_error_d_new": values["b_error_d"] | refused}


# ----------------------------------------------------------------------------
# Liberty: each cell's pins, directions and output functions
# ----------------------------------------------------------------------------
def read_liberty(path):
    """{cell: {"inputs": [...], "outputs": {pin: function}}}"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        body = block(text, match.end() - 1)
        pins = {"inputs": [], "outputs": {}}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = block(body, pin.end() - 1)
            own = pin_body[1:-1]
            while True:
                inner = re.sub(r"\{[^{}]*\}", "", own)
                if inner == own:
                    break
                own = inner
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", own)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
            if direction is None:
                continue
            if direction.group(1) == "input":
                pins["inputs"].append(pin.group(1))
            elif direction.group(1) == "output" and function is not None:
                pins["outputs"][pin.group(1)] = function.group(1)
        cells[match.group(1)] = pins
    if not cells:
        fail(f"no cell in {path}")
    return cells


def block(text, start):
    """The text of the brace block that opens at text[start]"""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unbalanced braces in the Liberty file")


class Function:
    """A Liberty function: ! and ' (not), ^ (xor), * & and a space (and),
    + and | (or), in that order of binding, with 0, 1 and parentheses"""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'^*&+|()]", text)
        if "".join(self.tokens) != re.sub(r"\s", "", text):
            fail(f"function not understood: {text}")
        self.text = text
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            fail(f"function not understood: {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", ")", "^")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_not()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        token = self.take() if self.peek() is not None else None
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                fail(f"function not understood: {self.text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            fail(f"function not understood: {self.text}")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def pins(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1:]))

    def value(self, inputs, size, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return inputs[node[1]]
        if kind == "const":
            return numpy.full(size, bool(node[1]))
        if kind == "not":
            return ~self.value(inputs, size, node[1])
        a = self.value(inputs, size, node[1])
        b = self.value(inputs, size, node[2])
        return a & b if kind == "and" else a | b if kind == "or" else a ^ b


# ----------------------------------------------------------------------------
# The patched netlist
# ----------------------------------------------------------------------------
def main(argv):
    if len(argv) != 4:
        fail("usage: fix1_function.py DEF PATCH LIBERTY")
    def_path, patch_path, lib_path = argv[1:]
    cells = read_liberty(lib_path)
    try:
        design = Def(def_path)
    except EcoError as error:
        fail(error)
    try:
        patch = json.load(open(patch_path))
    except (OSError, ValueError) as error:
        fail(f"can't read {patch_path}: {error}")

    plain = {name.replace("\\", ""): name for name in design.components}
    plain_nets = {name.replace("\\", ""): name for name in design.nets}
    pin_net = design.net_of_pin()

    def instance(name):
        found = plain.get(name.replace("\\", ""))
        if found is None:
            fail(f"no instance {name} in {def_path}")
        return found

    # connections after the patch: (inst, pin) -> net, and net -> pins
    after = dict(pin_net)
    taken = {(instance(inst), pin) for inst, pin in OUTPUTS.values()}
    touched = set()
    for entry in patch.get("connect", []):
        inst = instance(entry["inst"])
        if not inst.startswith(SPARE_PREFIX) and (inst, entry["pin"]) not in taken:
            fail(f"the patch reconnects {entry['inst']}/{entry['pin']}, neither a spare cell's pin nor a taken pin")
        net = entry["net"]
        if isinstance(net, dict):
            net = pin_net.get((instance(net["inst"]), net["pin"]))
        else:
            net = plain_nets.get(net.replace("\\", ""), net)
        after[(inst, entry["pin"])] = net
        touched.add(inst)
    if not taken <= {(instance(e["inst"]), e["pin"]) for e in patch.get("connect", [])}:
        fail("the patch does not take over both output pins")
    pins_of = collections.defaultdict(list)
    for (inst, pin), net in after.items():
        pins_of[net].append((inst, pin))

    variables = {}
    for signal, (inst, pin) in SIGNALS.items():
        net = pin_net.get((instance(inst), pin))
        if net is None:
            fail(f"{inst}/{pin} is on no net in {def_path}")
        variables[net] = signal

    size = 1 << len(SIGNALS)
    index = numpy.arange(size, dtype=numpy.uint32)
    values = {signal: ((index >> position) & 1).astype(bool) for position, signal in enumerate(SIGNALS)}
    functions = {}
    known = {}
    trace = []

    def value(net):
        if net in variables:
            return values[variables[net]]
        if net in known:
            return known[net]
        if net in trace:
            fail(f"loop through net {net}: {' -> '.join(trace)}")
        trace.append(net)
        drivers = []
        for inst, pin in pins_of[net]:
            if inst == "PIN":
                continue
            master = design.components[inst][0]
            if master in cells and pin in cells[master]["outputs"]:
                drivers.append((inst, pin, master))
        if len(drivers) != 1:
            fail(f"net {net} has {len(drivers)} drivers with a Liberty function: {drivers}")
        inst, pin, master = drivers[0]
        if inst not in touched and not master.startswith(("sg13g2_tie", "sg13g2_buf_", "sg13g2_dlygate",
                                                            "sg13g2_inv_")):
            fail(f"net {net} is driven by {inst} ({master}), which is neither a spare cell of the patch, "
                 f"a tie cell nor a buffer or inverter of a signal")
        key = (master, pin)
        if key not in functions:
            functions[key] = Function(cells[master]["outputs"][pin])
        function = functions[key]
        inputs = {}
        for input_pin in sorted(function.pins()):
            input_net = after.get((inst, input_pin))
            if input_net is None:
                fail(f"{inst}/{input_pin} is on no net")
            inputs[input_pin] = value(input_net)
        result = function.value(inputs, size)
        trace.pop()
        known[net] = result
        return result

    want = expected(values)
    faults = 0
    for output, (inst, pin) in OUTPUTS.items():
        net = after[(instance(inst), pin)]
        got = value(net)
        differ = numpy.nonzero(got != want[output])[0]
        if len(differ):
            case = int(differ[0])
            bits = ", ".join(f"{signal}={(case >> position) & 1}" for position, signal in enumerate(SIGNALS))
            print(f"{NAME}: {inst}/{pin} (net {net}) differs from the formula in {len(differ)} of {size} cases, "
                  f"first at {bits}")
            faults += 1
        else:
            print(f"{NAME}: {inst}/{pin} (net {net}) equals the formula in all {size} cases")
    spare_cells = sorted(inst for inst in touched if inst.startswith(SPARE_PREFIX))
    print(f"{NAME}: {len(spare_cells)} spare cells, {len(known)} nets traced, "
          f"cells: {', '.join(sorted(set(design.components[inst][0] for inst in spare_cells)))}")
    if faults:
        fail(f"{faults} of {len(OUTPUTS)} taken pins differ from the reload check")
    print(f"{NAME}: PASS: the patch gives the reload check on both taken pins over all {size} cases")


if __name__ == "__main__":
    main(sys.argv)

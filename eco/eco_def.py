# ============================================================================
# eco_def.py: DEF nets, LEF pins and wire geometry for the metal-only ECO
# ============================================================================
# Reads what the metal-only ECO stage needs from a routed DEF, as laypnr's
# write_def lays it out, and from the LEF views:
#   - the technology's routing and cut layers in order, their default
#     widths and wire extensions, and the fixed vias (tech LEF) and the
#     generated vias of the DEF's VIAS section;
#   - each macro's size and signal pins with their shapes (cell and SRAM
#     LEF);
#   - the DEF's components, signal pins and nets: each net's connections
#     and its regular wiring, one statement per line ('+ ROUTED' or 'NEW'),
#     with the line numbers, so that a net can be rewritten as text while
#     every other line of the file stays as it was.
# A wiring line or a section that does not match the forms below stops the
# reading with an error: nothing is skipped.

import re

DBU = 1000


class EcoError(Exception):
    """A fault that stops the stage: bad patch, unreadable input, or a
    branch that can't be removed within the allowed layers."""


def dbu(value):
    return int(round(float(value) * DBU))


# ----------------------------------------------------------------------------
# Rectangles: (x0, y0, x1, y1), x0 <= x1, y0 <= y1
# ----------------------------------------------------------------------------
def touches(a, b):
    """True if two closed rectangles overlap or abut."""
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def union_area(rects):
    """Area covered by a list of rectangles."""
    if not rects:
        return 0
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def centre(rects):
    x0 = min(r[0] for r in rects)
    y0 = min(r[1] for r in rects)
    x1 = max(r[2] for r in rects)
    y1 = max(r[3] for r in rects)
    return ((x0 + x1) / 2.0, (y0 + y1) / 2.0)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Tech:
    def __init__(self):
        self.layers = []        # routing and cut layers, bottom to top
        self.layer_type = {}    # name -> ROUTING or CUT
        self.width = {}         # routing layer -> default width (dbu)
        self.extension = {}     # routing layer -> wire extension (dbu)
        self.min_area = {}      # routing layer -> minimum area (dbu squared)
        self.vias = {}          # via name -> [(layer, rect)]
        self.macros = {}        # macro name -> Macro

    def routing_layers(self):
        return [name for name in self.layers if self.layer_type[name] == "ROUTING"]

    def layer_range(self, first, last):
        """Routing and cut layers from first to last, both routing layers."""
        try:
            low = self.layers.index(first)
            high = self.layers.index(last)
        except ValueError as error:
            raise EcoError(f"unknown layer in {first}-{last}: {error}")
        if low > high:
            raise EcoError(f"layer range {first}-{last} runs downwards")
        return self.layers[low:high + 1]


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0, 0)
        self.origin = (0, 0)
        self.cls = ""
        self.pins = {}          # pin -> {"direction", "use", "shapes": [(layer, rect)]}


def _lef_text(text):
    """LEF text without comments."""
    return re.sub(r"#[^\n]*", "", text)


def read_lef(paths, tech=None):
    """Reads technology and macro LEF files into one Tech."""
    tech = tech or Tech()
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise EcoError(f"can't read {path}: {error}")
        _parse_lef(_lef_text(text), tech, path)
    return tech


def _parse_lef(text, tech, path):
    tokens = text.split()
    count = len(tokens)
    index = 0

    def until_semicolon(start):
        end = start
        while end < count and tokens[end] != ";":
            end += 1
        return tokens[start:end], end + 1

    while index < count:
        token = tokens[index]
        upper = token.upper()
        if upper in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
            index += 1
            while index < count and not (tokens[index] == "END" and tokens[index + 1].upper() == upper):
                index += 1
            index += 2
        elif upper in ("VIARULE", "SITE", "NONDEFAULTRULE") and index + 1 < count:
            name = tokens[index + 1]
            index += 2
            while index < count and not (tokens[index] == "END" and tokens[index + 1] == name):
                index += 1
            index += 2
        elif upper == "BEGINEXT":
            while index < count and tokens[index].upper() != "ENDEXT":
                index += 1
            index += 1
        elif upper == "LAYER" and index + 1 < count:
            name = tokens[index + 1]
            index += 2
            layer_type = None
            width = None
            extension = None
            area = None
            while index < count and not (tokens[index] == "END" and index + 1 < count and tokens[index + 1] == name):
                key = tokens[index].upper()
                if key == "TYPE":
                    layer_type = tokens[index + 1].upper()
                elif key == "WIDTH" and width is None and index + 2 < count and tokens[index + 2] == ";":
                    width = dbu(tokens[index + 1])
                elif key == "WIREEXTENSION":
                    extension = dbu(tokens[index + 1])
                elif key == "AREA" and index + 2 < count and tokens[index + 2] == ";":
                    area = int(round(float(tokens[index + 1]) * DBU * DBU))
                index += 1
            index += 2
            if layer_type in ("ROUTING", "CUT"):
                if name not in tech.layer_type:
                    tech.layers.append(name)
                tech.layer_type[name] = layer_type
                if layer_type == "ROUTING":
                    if width is None:
                        raise EcoError(f"{path}: routing layer {name} has no WIDTH")
                    tech.width[name] = width
                    tech.extension[name] = extension if extension is not None else width // 2
                    if area is not None:
                        tech.min_area[name] = area
        elif upper == "VIA" and index + 1 < count:
            name = tokens[index + 1]
            index += 2
            shapes = []
            layer = None
            while index < count and not (tokens[index] == "END" and index + 1 < count and tokens[index + 1] == name):
                key = tokens[index].upper()
                if key == "LAYER":
                    layer = tokens[index + 1]
                    index += 2
                    continue
                if key == "RECT":
                    values, index = until_semicolon(index + 1)
                    if values and values[0] == "MASK":
                        values = values[2:]
                    x0, y0, x1, y1 = (dbu(v) for v in values[:4])
                    shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                    continue
                index += 1
            index += 2
            tech.vias[name] = shapes
        elif upper == "MACRO" and index + 1 < count:
            name = tokens[index + 1]
            macro = Macro(name)
            index += 2
            while index < count and not (tokens[index] == "END" and index + 1 < count and tokens[index + 1] == name):
                key = tokens[index].upper()
                if key == "CLASS":
                    macro.cls = tokens[index + 1].upper()
                    index += 2
                elif key == "SIZE":
                    macro.size = (dbu(tokens[index + 1]), dbu(tokens[index + 3]))
                    index += 4
                elif key == "ORIGIN":
                    macro.origin = (dbu(tokens[index + 1]), dbu(tokens[index + 2]))
                    index += 3
                elif key == "PIN":
                    index = _parse_lef_pin(tokens, index, macro)
                elif key == "OBS":
                    while index < count and tokens[index] != "END":
                        index += 1
                    index += 1
                else:
                    index += 1
            index += 2
            tech.macros[name] = macro
        else:
            index += 1


def _parse_lef_pin(tokens, index, macro):
    name = tokens[index + 1]
    index += 2
    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
    layer = None
    count = len(tokens)
    while index < count and not (tokens[index] == "END" and index + 1 < count and tokens[index + 1] == name):
        key = tokens[index].upper()
        if key == "DIRECTION":
            pin["direction"] = tokens[index + 1].upper()
            index += 2
        elif key == "USE":
            pin["use"] = tokens[index + 1].upper()
            index += 2
        elif key == "LAYER":
            layer = tokens[index + 1]
            index += 2
        elif key in ("RECT", "POLYGON"):
            end = index + 1
            while tokens[end] != ";":
                end += 1
            values = tokens[index + 1:end]
            if values and values[0] == "MASK":
                values = values[2:]
            numbers = [dbu(v) for v in values]
            xs = numbers[0::2]
            ys = numbers[1::2]
            # A polygon is taken by its bounding box: a touch test on it
            # errs towards a connection
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            index = end + 1
        else:
            index += 1
    macro.pins[name] = pin
    return index + 2


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
def transform(rect, origin, orient, size):
    """A macro-local rectangle placed at origin (the lower left corner of the
    placed macro) with a DEF orientation; size is the macro's (w, h)."""
    w, h = size
    x, y = origin
    corners = [(rect[0], rect[1]), (rect[2], rect[3])]
    placed = []
    for (lx, ly) in corners:
        if orient == "N":
            px, py = x + lx, y + ly
        elif orient == "S":
            px, py = x + w - lx, y + h - ly
        elif orient == "FN":
            px, py = x + w - lx, y + ly
        elif orient == "FS":
            px, py = x + lx, y + h - ly
        elif orient == "W":
            px, py = x + h - ly, y + lx
        elif orient == "E":
            px, py = x + ly, y + w - lx
        elif orient == "FW":
            px, py = x + ly, y + lx
        elif orient == "FE":
            px, py = x + h - ly, y + w - lx
        else:
            raise EcoError(f"unknown orientation {orient}")
        placed.append((px, py))
    (ax, ay), (bx, by) = placed
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
WIRE_LINE = re.compile(
    r"^(?P<indent>\s+)(?P<opener>\+ ROUTED|\+ FIXED|\+ COVER|NEW) (?P<layer>\S+)(?P<taper> TAPER)?"
    r" \( (?P<x>-?\d+) (?P<y>-?\d+) \)"
    r"(?:"
    r" \( (?P<x2>\*|-?\d+) (?P<y2>\*|-?\d+) \)"
    r"| (?P<rect>RECT) \( (?P<r0>-?\d+) (?P<r1>-?\d+) (?P<r2>-?\d+) (?P<r3>-?\d+) \)"
    r"| (?P<via>[A-Za-z_][\w]*)"
    r")\s*(?P<end>;)?\s*$")

HEAD_LINE = re.compile(r"^\s+- (\S+)(.*)$")
CONN = re.compile(r"\( (\S+) (\S+) \)")


def unescape(name):
    return name.replace("\\", "")


class Wire:
    """One regular wiring statement: a segment, a via or a patch."""
    __slots__ = ("layer", "kind", "points", "via", "rect", "taper")

    def __init__(self, layer, kind, points=None, via=None, rect=None, taper=False):
        self.layer = layer
        self.kind = kind        # "segment", "via" or "rect"
        self.points = points
        self.via = via
        self.rect = rect
        self.taper = taper


def parse_wire(line):
    match = WIRE_LINE.match(line)
    if not match:
        return None
    layer = match.group("layer")
    x = int(match.group("x"))
    y = int(match.group("y"))
    taper = match.group("taper") is not None
    if match.group("x2") is not None:
        x2 = x if match.group("x2") == "*" else int(match.group("x2"))
        y2 = y if match.group("y2") == "*" else int(match.group("y2"))
        return Wire(layer, "segment", points=((x, y), (x2, y2)), taper=taper), match
    if match.group("rect") is not None:
        values = [int(match.group(k)) for k in ("r0", "r1", "r2", "r3")]
        rect = (x + values[0], y + values[1], x + values[2], y + values[3])
        return Wire(layer, "rect", points=((x, y),), rect=rect, taper=taper), match
    return Wire(layer, "via", points=((x, y),), via=match.group("via"), taper=taper), match


class Net:
    def __init__(self, name, first, last):
        self.name = name
        self.first = first          # line index of '- name'
        self.last = last            # line index of the line with the final ';'
        self.connections = []      # [(inst, pin)], inst "PIN" for a port
        self.attributes = ""       # the '+ ...' words of the header
        self.wire_lines = []       # line indices of wiring statements


class Def:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.lines = handle.read().split("\n")
        except OSError as error:
            raise EcoError(f"can't read {path}: {error}")
        self.components = {}       # name -> (master, (x, y), orient)
        self.pins = {}             # port -> {"net", "shapes": [(layer, rect)]}
        self.nets = {}             # name -> Net
        self.net_order = []
        self.vias = {}             # DEF generated vias -> [(layer, rect)]
        self.sections = {}         # name -> (start line, end line)
        self._find_sections()
        self._read_components()
        self._read_pins()
        self._read_nets()

    # -- sections ------------------------------------------------------------
    def _find_sections(self):
        for index, line in enumerate(self.lines):
            match = re.match(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;", line)
            if match:
                self.sections[match.group(1)] = [index, None]
                continue
            match = re.match(r"^END (VIAS|COMPONENTS|PINS|SPECIALNETS|NETS)\s*$", line)
            if match and match.group(1) in self.sections:
                self.sections[match.group(1)][1] = index
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in self.sections or self.sections[name][1] is None:
                raise EcoError(f"{self.path}: no complete {name} section")

    def _statements(self, name):
        """(first line, last line, text) of each statement of a section."""
        start, end = self.sections[name]
        first = None
        parts = []
        for index in range(start + 1, end):
            line = self.lines[index]
            if first is None:
                if not line.strip():
                    continue
                if not line.lstrip().startswith("- "):
                    raise EcoError(f"{self.path}:{index + 1}: unexpected line in {name}: {line.strip()[:80]}")
                first = index
            parts.append(line)
            if line.rstrip().endswith(";"):
                yield first, index, " ".join(parts)
                first = None
                parts = []
        if first is not None:
            raise EcoError(f"{self.path}: unterminated statement in {name} at line {first + 1}")

    def _read_components(self):
        for first, last, text in self._statements("COMPONENTS"):
            tokens = text.split()
            name, master = tokens[1], tokens[2]
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if place:
                self.components[name] = (master, (int(place.group(1)), int(place.group(2))), place.group(3))
            else:
                self.components[name] = (master, None, None)
        if "VIAS" in self.sections and self.sections["VIAS"][1] is not None:
            for first, last, text in self._statements("VIAS"):
                self.vias[text.split()[1]] = text

    def _read_pins(self):
        for first, last, text in self._statements("PINS"):
            tokens = text.split()
            name = tokens[1]
            net = re.search(r"\+ NET (\S+)", text)
            shapes = []
            # each port: its LAYER boxes, then its placement
            for port in re.split(r"\+ PORT", text):
                boxes = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not boxes or not place:
                    continue
                origin = (int(place.group(1)), int(place.group(2)))
                for layer, a, b, c, d in boxes:
                    rect = (int(a), int(b), int(c), int(d))
                    shapes.append((layer, _pin_rect(rect, origin, place.group(3))))
            self.pins[name] = {"net": net.group(1) if net else None, "shapes": shapes}

    def _read_nets(self):
        for first, last, text in self._statements("NETS"):
            head = HEAD_LINE.match(self.lines[first])
            name = head.group(1)
            net = Net(name, first, last)
            wiring_started = False
            header = []
            for index in range(first, last + 1):
                line = self.lines[index]
                if not wiring_started:
                    wire = parse_wire(line)
                    if wire is None:
                        header.append(line if index > first else head.group(2))
                        continue
                    wiring_started = True
                wire = parse_wire(line)
                if wire is None:
                    raise EcoError(f"{self.path}:{index + 1}: wiring line not understood: {line.strip()[:100]}")
                net.wire_lines.append(index)
            header_text = " ".join(header).rstrip().rstrip(";")
            plus = header_text.find("+")
            connection_text = header_text if plus < 0 else header_text[:plus]
            net.attributes = "" if plus < 0 else " ".join(header_text[plus:].split())
            net.connections = CONN.findall(connection_text)
            rest = CONN.sub("", connection_text).strip()
            if rest:
                raise EcoError(f"{self.path}:{first + 1}: net {name}: header not understood: {rest[:80]}")
            self.nets[name] = net
            self.net_order.append(name)

    # -- queries -------------------------------------------------------------
    def wires(self, net):
        return [parse_wire(self.lines[index])[0] for index in net.wire_lines]

    def net_of_pin(self):
        """(inst, pin) -> net name, over all nets."""
        table = {}
        for name, net in self.nets.items():
            for connection in net.connections:
                table[connection] = name
        return table


def _pin_rect(rect, origin, orient):
    """A DEF pin's box, given relative to its placement point."""
    x, y = origin
    x0, y0, x1, y1 = rect
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "S":
        box = (-x1, -y1, -x0, -y0)
    elif orient == "FN":
        box = (-x1, y0, -x0, y1)
    elif orient == "FS":
        box = (x0, -y1, x1, -y0)
    elif orient == "W":
        box = (-y1, x0, -y0, x1)
    elif orient == "E":
        box = (y0, -x1, y1, -x0)
    elif orient == "FW":
        box = (y0, x0, y1, x1)
    elif orient == "FE":
        box = (-y1, -x1, -y0, -x0)
    else:
        raise EcoError(f"unknown pin orientation {orient}")
    return (x + box[0], y + box[1], x + box[2], y + box[3])


# ----------------------------------------------------------------------------
# Geometry of wires and pins
# ----------------------------------------------------------------------------
def generated_via_shapes(text):
    """Shapes of a DEF VIAS entry written with + VIARULE (no ORIGIN, OFFSET
    or PATTERN)."""
    if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", text):
        raise EcoError(f"generated via with ORIGIN, OFFSET or PATTERN is not handled: {text[:80]}")
    def numbers(key, count):
        match = re.search(rf"\+ {key}" + r" (-?\d+)" * count, text)
        if not match:
            raise EcoError(f"generated via without {key}: {text[:80]}")
        return [int(v) for v in match.groups()]
    cut_w, cut_h = numbers("CUTSIZE", 2)
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
    space_x, space_y = numbers("CUTSPACING", 2)
    bot_x, bot_y, top_x, top_y = numbers("ENCLOSURE", 4)
    rows, cols = numbers("ROWCOL", 2)
    width = cols * cut_w + (cols - 1) * space_x
    height = rows * cut_h + (rows - 1) * space_y
    shapes = [(layers[0], (-width // 2 - bot_x, -height // 2 - bot_y, width // 2 + bot_x, height // 2 + bot_y)),
              (layers[2], (-width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y))]
    for row in range(rows):
        for col in range(cols):
            x0 = -width // 2 + col * (cut_w + space_x)
            y0 = -height // 2 + row * (cut_h + space_y)
            shapes.append((layers[1], (x0, y0, x0 + cut_w, y0 + cut_h)))
    return shapes


class Geometry:
    """Shapes of wires and pins, from the LEF views and one DEF."""

    def __init__(self, tech, design):
        self.tech = tech
        self.design = design
        self._generated = {}

    def via_shapes(self, name):
        if name in self.tech.vias:
            return self.tech.vias[name]
        if name in self.design.vias:
            if name not in self._generated:
                self._generated[name] = generated_via_shapes(self.design.vias[name])
            return self._generated[name]
        raise EcoError(f"via {name} is in neither the LEF nor the DEF")

    def wire_shapes(self, wire):
        """[(layer, rect)] of one wiring statement."""
        if wire.kind == "rect":
            return [(wire.layer, wire.rect)]
        if wire.kind == "via":
            (x, y), = wire.points
            return [(layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer, r in self.via_shapes(wire.via)]
        if wire.layer not in self.tech.width:
            raise EcoError(f"wire on unknown routing layer {wire.layer}")
        half = self.tech.width[wire.layer] // 2
        ext = self.tech.extension[wire.layer]
        (x0, y0), (x1, y1) = wire.points
        if y0 == y1:
            return [(wire.layer, (min(x0, x1) - ext, y0 - half, max(x0, x1) + ext, y0 + half))]
        if x0 == x1:
            return [(wire.layer, (x0 - half, min(y0, y1) - ext, x0 + half, max(y0, y1) + ext))]
        raise EcoError(f"diagonal wire on {wire.layer}: {wire.points}")

    def wire_layers(self, wire):
        return {layer for layer, _ in self.wire_shapes(wire)}

    def pin_shapes(self, inst, pin):
        """[(layer, rect)] of an instance pin, or of a port for inst 'PIN'."""
        if inst == "PIN":
            if pin not in self.design.pins:
                raise EcoError(f"no port {pin} in the DEF")
            return self.design.pins[pin]["shapes"]
        if inst not in self.design.components:
            raise EcoError(f"no instance {inst} in the DEF")
        master, origin, orient = self.design.components[inst]
        if master not in self.tech.macros:
            raise EcoError(f"no LEF macro {master} (instance {inst})")
        macro = self.tech.macros[master]
        if pin not in macro.pins:
            raise EcoError(f"macro {master} has no pin {pin} (instance {inst})")
        if origin is None:
            raise EcoError(f"instance {inst} is not placed")
        shapes = []
        for layer, rect in macro.pins[pin]["shapes"]:
            local = (rect[0] - macro.origin[0], rect[1] - macro.origin[1],
                     rect[2] - macro.origin[0], rect[3] - macro.origin[1])
            shapes.append((layer, transform(local, origin, orient, macro.size)))
        return shapes

    def pin_direction(self, inst, pin):
        if inst == "PIN":
            # a port that drives the block is an input of the design
            text = " ".join(self.design.lines[self.design.sections["PINS"][0]:self.design.sections["PINS"][1]])
            match = re.search(r"- " + re.escape(pin) + r" \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\S+)", text)
            direction = match.group(1) if match else "INPUT"
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
        master = self.design.components[inst][0]
        return self.tech.macros[master].pins[pin]["direction"]


def shapes_touch(first, second):
    """True if any shape of the first list touches one of the second on the
    same layer."""
    for layer_a, rect_a in first:
        for layer_b, rect_b in second:
            if layer_a == layer_b and touches(rect_a, rect_b):
                return True
    return False

# ============================================================================
# spares.py: spare cell groups on a grid over the placed core
# ============================================================================
# Usage: spares.py PLACED.def OUT.tcl LEF...
#
# Reads the layout that the placement stage writes after its first global
# placement and the scan stitching (flow/place.tcl), with the LEF views of
# the cells and macros, and writes OUT.tcl, which the stage sources: it
# creates, connects and places the groups of spare cells, and lists the
# spare gates and the tie nets that the stage keeps from optimisation.
#
# A group holds the gates of GROUP and one resettable flip-flop, with their
# inputs on tie cells of the group (at most TIE_LOADS loads a tie cell, the
# kit's fan-out limit) and their outputs open. The flip-flop's reset is tied
# inactive (high) and its data input low; its clock pin joins the root net
# of the clock of the unit that the group sits in.
#
# Where the groups go:
# - a base grid over the core: rows of groups at most BASE_PITCH_Y apart,
#   the first and last on the core's south and north edges, the groups of
#   a row twice as far apart as the rows, and every other row
#   set off by half of that, so that each point of the core lies within
#   about BASE_PITCH_Y (Manhattan) of a grid point; of two column phases,
#   the one that needs fewer groups in all is taken;
# - a dense grid of the same form with DENSE_PITCH_Y over the units whose
#   logic an ECO is most likely to change, the register file with the
#   AXI4-Lite slave, the scheduler and the head: a dense point is kept where
#   the tile of the dense grid around it holds at least UNIT_TILE_CELLS
#   registers of the unit with the most registers there (registers keep
#   their unit's instance name, UNITS); a base point is dropped within
#   DENSE_PITCH_Y of a kept dense point;
# - each point is moved to the nearest place where the group's cells fit
#   in GROUP_ROWS rows, clear of the macros, whose rows the floorplan cut;
#   points that come closer than MERGE_DISTANCE become one group;
# - a group is added where a standard cell, or a point of the core's edges
#   (every EDGE_STEP), still lies farther than PLAN_REACH from every group,
#   at the uncovered point that covers the most others, until none does.
#   The edge points stand for cells that come after the spares: the port
#   cells, which the stage adds beside the pins and which the ECO revision
#   moves with the Ethernet pins to the east edge's upper third, where the
#   base has no cell, and repair buffers, which the routing stage put in
#   the south margin in a build of this flow. PLAN_REACH keeps 15 um of
#   the 250 um aim for the group's own extent and for the moves of
#   legalization.
#
# The clock of a group's flip-flop: the register file's (aclk) in a tile of
# the register file's dense grid, and where at least OWN_CLOCK_SHARE of the
# CLOCK_NEIGHBOURS flip-flops nearest the group take it; else the clock
# that most of them take. Clocks are traced in the layout from each
# flip-flop's clock pin through buffers, inverters and clock gates to a
# port. The flip-flop is placed beside the nearest flip-flop on the root
# net of its clock (no clock gate between) where one lies within FLOP_REACH
# of the group's centre, else with the group's gates: the clock tree then
# reaches it from a leaf that it builds for its neighbours anyway. In a
# build of the netlist of commit 7d1df4b with every spare flip-flop among
# its group's gates, 25 of 58 had a leaf buffer of their own, and the clk
# tree drew 0.53 mW more than in release 1.1 (run r13).
#
# The macros are found by their LEF class (BLOCK), the rows and regions in
# the DEF, the units by the instance names of their registers. A cell that
# lies in a placement region joins the region's group, so that
# legalization keeps it there.
#
# flow/spare_report.py reads the same DEF format with read_lefs and
# read_def below, and the group contents from GROUP.

import collections
import math
import re
import sys

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
# (type in the instance name, master, count). The gates suit a metal-only
# change of about 20 gates, as the one planned in the aclk register block,
# from two neighbouring groups. The size-4 buffer is a repeater for such a
# change's long nets: a size-1 output drives 650 um (some 180 fF) in about
# 0.9 ns at the slow corner, a size-4 in about 0.3 ns (slow Liberty, 4.3
# and 1.1 ns/pF).
GROUP = [
    ("nand2",  "sg13g2_nand2_1",  2),
    ("nor2",   "sg13g2_nor2_1",   2),
    ("and2",   "sg13g2_and2_1",   2),
    ("or2",    "sg13g2_or2_1",    1),
    ("inv",    "sg13g2_inv_1",    2),
    ("buf",    "sg13g2_buf_1",    1),
    ("buf4",   "sg13g2_buf_4",    1),
    ("mux2",   "sg13g2_mux2_1",   1),
    ("a21oi",  "sg13g2_a21oi_1",  2),
    ("o21ai",  "sg13g2_o21ai_1",  1),
    ("xor2",   "sg13g2_xor2_1",   1),
    ("dfrbpq", "sg13g2_dfrbpq_1", 1),
]
FLOP_TYPE   = "dfrbpq"
TIE_LOW     = ("tielo", "sg13g2_tielo", "lo")
TIE_HIGH    = ("tiehi", "sg13g2_tiehi", "hi")
CLOCK_PIN   = "CLK"
HIGH_PINS   = {"RESET_B"}            # tied to their inactive level
TIE_LOADS   = 8                      # the kit's fan-out limit
PREFIX      = "spare_g"
CELL_NAME   = re.compile(r"spare_g(\d+)_([a-z0-9]+)_(\d+)$")
GROUP_ROWS  = 3                      # rows that a group's cells take

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
BASE_PITCH_Y    = 240.0              # um, at most, between rows of groups
DENSE_PITCH_Y   = 180.0              # the same in the units' areas
UNIT_TILE_CELLS = 10                 # a unit's registers that make a tile its own
PLAN_REACH      = 235.0              # um, cell centre to group centre, Manhattan
CLOCK_NEIGHBOURS = 16
MERGE_DISTANCE  = 40.0               # um: closer grid points become one group
OWN_CLOCK_SHARE = 1.0 / 3.0          # of the nearest flip-flops, for the register file's clock
EDGE_STEP       = 20.0               # um between the points of the core's edges that the groups must reach
FLOP_REACH      = 100.0              # um, group centre to the flip-flop beside which its own goes

# Units with a dense grid: name, instance name prefixes of their registers,
# and whether the unit's own clock is given to every group in its tiles
UNITS = [
    ("register file", ("u_regs.", "u_axil."), True),
    ("scheduler",     ("u_sched.",),          False),
    ("head",          ("u_head.",),           False),
]


class InputError(Exception):
    pass


def unit_prefix(flops):
    """Hierarchy above the units in the registers' names, from the scheduler's."""
    for flop in flops:
        at = flop[2].find("u_sched.")
        if at >= 0:
            return flop[2][:at]
    raise InputError("no register of the scheduler (u_sched.) in the layout")


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
def read_lefs(paths):
    """Masters by name: class, size and pin directions; and the site height."""
    masters = {}
    row_height = None
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"can't read {path}: {error.strerror}")
        macro = pin = site = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and site is not None and macro is None:
                row_height = float(words[3])
                site = None
            elif words[0] == "MACRO" and len(words) == 2:
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}, "use": {}}
                masters[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                macro["pins"][pin] = ""
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif words[0] == "USE" and pin:
                macro["use"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    if not masters:
        raise InputError(f"no cell in {' '.join(paths)}")
    return masters, row_height


def signal_pins(master, direction):
    """A master's signal pins of one direction, supplies apart."""
    return sorted(pin for pin, way in master["pins"].items()
                  if way == direction and master["use"].get(pin) not in ("POWER", "GROUND"))


def read_def(path, with_nets=True):
    """Outline, rows, components, port nets, nets, regions and groups of a DEF.

    Nets are read up to their first '+', so routed wires are skipped."""
    design = {"units": None, "die": None, "rows": [], "components": {}, "ports": {}, "pin_at": {}, "nets": {},
              "regions": {}, "groups": {}}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"can't read {path}: {error.strerror}")
    section = None
    statement = []
    net = None
    collecting = False
    with handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if section is None:
                words = text.split()
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]),
                                           int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "REGIONS", "GROUPS") and words[-1] == ";":
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                                  "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES"):
                    section = words[0]
                continue
            if text.startswith("END ") and text.split()[1] == section:
                section = None
                continue
            if section == "NETS":
                if not with_nets:
                    continue
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    design["nets"][net] = []
                    collecting = True
                    text = text[2 + len(text.split()[1]):]
                if collecting:
                    head = text
                    if text.startswith("+"):
                        head = ""
                        collecting = False
                    elif " + " in text:
                        head = text.split(" + ")[0]
                        collecting = False
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        design["nets"][net].append((instance.replace("\\", ""), pin.replace("\\", "")))
                if text.endswith(";"):
                    collecting = False
                continue
            if section not in ("COMPONENTS", "PINS", "REGIONS", "GROUPS"):
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            words = whole.split()
            if words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            if section == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", whole)
                design["components"][name] = {
                    "master": words[2],
                    "at": (int(place.group(2)), int(place.group(3))) if place else None,
                    "orient": place.group(4) if place else None,
                }
            elif section == "PINS":
                found = re.search(r"\+ NET (\S+)", whole)
                design["ports"][name] = found.group(1).replace("\\", "") if found else name
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", whole)
                if place:
                    design["pin_at"][name] = (int(place.group(1)), int(place.group(2)))
            elif section == "REGIONS":
                numbers = [int(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", whole) for value in value]
                design["regions"][name] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers) - 3, 4)]
            elif section == "GROUPS":
                region = re.search(r"\+ REGION (\S+)", whole)
                design["groups"][name] = {
                    "region": region.group(1) if region else None,
                    "members": [word.replace("\\", "") for word in words[2:] if not word.startswith("+")
                                and word != ";" and (not region or word != region.group(1))],
                }
    if design["units"] is None or not design["components"]:
        raise InputError(f"{path} has no UNITS or no COMPONENTS")
    if with_nets and not design["nets"]:
        raise InputError(f"{path} has no NETS")
    return design


class Layout:
    """Connections, cell boxes and clocks of a read DEF."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.unit = design["units"]
        for name, component in design["components"].items():
            if component["master"] not in masters:
                raise InputError(f"no LEF view of {component['master']} ({name})")
        self.net_of = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        port_of_net = {net: port for port, net in design["ports"].items()}
        for net, pins in design["nets"].items():
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                component = design["components"].get(instance)
                if component is None:
                    raise InputError(f"net {net} names the unknown instance {instance}")
                self.net_of[(instance, pin)] = net
                if masters[component["master"]]["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = instance
                else:
                    self.loads[net].append((instance, pin))
        self.port_of_net = port_of_net

    def box(self, name):
        """Cell outline in um: (x0, y0, x1, y1)."""
        component = self.design["components"][name]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = (value / self.unit for value in component["at"])
        return (x, y, x + width, y + height)

    def centre(self, name):
        x0, y0, x1, y1 = self.box(name)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    def is_block(self, name):
        return self.masters[self.design["components"][name]["master"]]["class"].startswith("BLOCK")

    def is_standard(self, name):
        klass = self.masters[self.design["components"][name]["master"]]["class"]
        return klass.startswith("CORE") and not klass.startswith("CORE SPACER")

    def is_flop(self, name):
        master = self.masters[self.design["components"][name]["master"]]
        return CLOCK_PIN in master["pins"] and "Q" in master["pins"] and not self.is_block(name)

    def clock_port(self, name):
        """The port behind a clock pin, through buffers, inverters and clock gates; None if there is none."""
        net = self.net_of.get((name, CLOCK_PIN))
        for _ in range(64):
            if net is None:
                return None
            if net in self.port_of_net:
                return self.port_of_net[net]
            driver = self.driver.get(net)
            if driver is None:
                return None
            master_name = self.design["components"][driver]["master"]
            if "gcp" in master_name:
                net = self.net_of.get((driver, CLOCK_PIN))
            elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", master_name):
                net = self.net_of.get((driver, "A"))
            else:
                return None
        return None


# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
def core_of(layout):
    """Bounding box of the rows, in um."""
    rows = layout.design["rows"]
    if not rows:
        raise InputError("the layout has no rows")
    unit = layout.unit
    height = layout.row_height
    x0 = min(row[0] for row in rows) / unit
    y0 = min(row[1] for row in rows) / unit
    x1 = max(row[0] + row[3] * row[4] for row in rows) / unit
    y1 = max(row[1] for row in rows) / unit + height
    return (x0, y0, x1, y1)


def lattice(core, pitch_y, phase):
    """Staggered grid over the core: (points, pitch_x, pitch_y).

    Rows lie a pitch apart at most, the first and last on the core's south
    and north edges; the points of a row lie twice that apart, and every
    other row is set off by half of that. phase shifts the columns by a
    share of their pitch."""
    x0, y0, x1, y1 = core
    rows = max(1, math.ceil((y1 - y0) / pitch_y))
    step_y = (y1 - y0) / rows
    columns = max(1, math.ceil((x1 - x0) / (2 * step_y)))
    step_x = (x1 - x0) / columns
    points = []
    for j in range(rows + 1):
        y = y0 + j * step_y
        shift = (phase + 0.5 * (j % 2)) % 1.0
        i = 0
        while x0 + (i + shift) * step_x <= x1 + 1e-6:
            points.append((x0 + (i + shift) * step_x, y))
            i += 1
    return points, step_x, step_y


class Rows:
    """Row segments, and the spans where GROUP_ROWS neighbouring rows are all free."""

    def __init__(self, layout):
        self.unit = layout.unit
        self.height = layout.row_height
        rows = layout.design["rows"]
        self.site = rows[0][4] / self.unit
        self.origin = min(row[0] for row in rows) / self.unit
        by_y = collections.defaultdict(list)
        for x, y, _, count, step in rows:
            by_y[y / self.unit].append((x / self.unit, (x + count * step) / self.unit))
        ys = sorted(by_y)
        self.stacks = []
        for index in range(len(ys) - GROUP_ROWS + 1):
            stack = ys[index:index + GROUP_ROWS]
            if abs(stack[-1] - stack[0] - (GROUP_ROWS - 1) * self.height) > 1e-3:
                continue
            spans = by_y[stack[0]]
            for other in stack[1:]:
                spans = [(max(a, c), min(b, d)) for a, b in spans for c, d in by_y[other] if min(b, d) > max(a, c)]
            if spans:
                self.stacks.append((stack[0], spans))

    def fit(self, x, y, width):
        """Lower-left corner nearest (x, y), on the site grid, of a footprint that the rows hold."""
        best = None
        for bottom, spans in self.stacks:
            centre_y = bottom + GROUP_ROWS * self.height / 2
            for a, b in spans:
                if b - a < width:
                    continue
                left = min(max(x - width / 2, a), b - width)
                left = self.origin + math.ceil((left - self.origin) / self.site - 1e-6) * self.site
                if left + width > b + 1e-6:
                    continue
                distance = abs(left + width / 2 - x) + abs(centre_y - y)
                if best is None or distance < best[0]:
                    best = (distance, left, bottom)
        if best is None:
            raise InputError(f"no place for a group of {width:.1f} um near ({x:.1f}, {y:.1f})")
        return best[1], best[2]


def in_box(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def plan(layout, rows):
    """Group anchors (centres) with their clock, the unit tile they serve, and figures of the plan."""
    design = layout.design
    core = core_of(layout)
    standard = [name for name in design["components"]
                if layout.is_standard(name) and design["components"][name]["at"] is not None]
    if not standard:
        raise InputError("the layout has no placed standard cell")
    centres = [layout.centre(name) for name in standard]

    # The core's edges, where port cells sit beside the pins in either
    # revision, and where repair buffers may go on long wires past the
    # macros' backs
    edges = ["west", "east", "south", "north"]
    x0, y0, x1, y1 = core
    for edge in edges:
        if edge in ("west", "east"):
            x = x0 if edge == "west" else x1
            centres += [(x, y0 + k * EDGE_STEP) for k in range(int((y1 - y0) / EDGE_STEP) + 1)]
        else:
            y = y0 if edge == "south" else y1
            centres += [(x0 + k * EDGE_STEP, y) for k in range(int((x1 - x0) / EDGE_STEP) + 1)]

    # Flip-flops, their clocks, and whether the clock port's own net reaches
    # them (no clock gate between)
    flops = []
    for name in standard:
        if layout.is_flop(name):
            port = layout.clock_port(name)
            if port is None:
                raise InputError(f"no clock port behind {name}/{CLOCK_PIN}")
            ungated = layout.net_of.get((name, CLOCK_PIN)) in layout.port_of_net
            flops.append((layout.centre(name), port, name, ungated, layout.box(name)))
    if not flops:
        raise InputError("the layout has no flip-flop")

    # Units: their registers, their clock, and the tiles of the dense grid
    # that their registers fill. The units' names follow the hierarchy that
    # holds them: none in lmx, u_core in lmx_q1k (unit_prefix).
    above = unit_prefix(flops)
    units = [(unit_name, tuple(above + prefix for prefix in prefixes), own_clock)
             for unit_name, prefixes, own_clock in UNITS]
    unit_registers = {unit_name: [flop[0] for flop in flops if flop[2].startswith(prefixes)]
                      for unit_name, prefixes, _ in units}
    unit_clock = {}
    for unit_name, prefixes, _ in units:
        votes = collections.Counter(flop[1] for flop in flops if flop[2].startswith(prefixes))
        if not votes:
            raise InputError(f"no register of the {unit_name} ({', '.join(prefixes)}) in the layout")
        unit_clock[unit_name] = votes.most_common(1)[0][0]
    footprint_width = group_width(layout.masters)
    dense_best = None
    for phase in (0.0, 0.5):
        dense_points, step_x, step_y = lattice(core, DENSE_PITCH_Y, phase)
        base_points, base_x, base_y = lattice(core, BASE_PITCH_Y, phase)
        anchors = []
        for point in dense_points:
            counts = []
            for unit_name, prefixes, own_clock in units:
                count = sum(1 for cx, cy in unit_registers[unit_name]
                            if abs(cx - point[0]) <= step_x / 2 and abs(cy - point[1]) <= step_y / 2)
                counts.append((count, unit_name, own_clock))
            count, unit_name, own_clock = max(counts, key=lambda entry: entry[0])
            if count >= UNIT_TILE_CELLS:
                anchors.append({"point": point, "unit": unit_name, "own_clock": own_clock, "source": "dense"})
        dense_count = len(anchors)
        for point in base_points:
            if all(abs(point[0] - a["point"][0]) + abs(point[1] - a["point"][1]) > DENSE_PITCH_Y
                   for a in anchors[:dense_count]):
                anchors.append({"point": point, "unit": None, "own_clock": False, "source": "base"})
        anchors = place_anchors(anchors, rows, footprint_width)
        reach = [min(abs(cx - a["centre"][0]) + abs(cy - a["centre"][1]) for a in anchors) for cx, cy in centres]
        grid_worst = max(reach)
        added = fill(anchors, centres, reach, rows, footprint_width)
        result = (len(anchors), phase, anchors, grid_worst, added, (base_x, base_y), (step_x, step_y))
        if dense_best is None or result[0] < dense_best[0]:
            dense_best = result
    count, phase, anchors, grid_worst, added, base_steps, dense_steps = dense_best

    # Clock of each group: the register file's in its tiles and where it
    # has a share of the nearest flip-flops, else that of most of them
    own_clocks = [(unit_name, unit_clock[unit_name]) for unit_name, _, own_clock in units if own_clock]
    for anchor in anchors:
        if anchor["own_clock"]:
            anchor["clock"] = unit_clock[anchor["unit"]]
            continue
        cx, cy = anchor["centre"]
        nearest = sorted(flops, key=lambda flop: abs(flop[0][0] - cx) + abs(flop[0][1] - cy))[:CLOCK_NEIGHBOURS]
        votes = collections.Counter(flop[1] for flop in nearest)
        anchor["clock"] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        for _, clock in own_clocks:
            if votes[clock] >= OWN_CLOCK_SHARE * len(nearest):
                anchor["clock"] = clock

    # Flip-flop of each group: beside the nearest flip-flop on the root net
    # of its clock, where one lies within FLOP_REACH of the group's centre
    for anchor in anchors:
        cx, cy = anchor["centre"]
        candidates = [(abs(flop[0][0] - cx) + abs(flop[0][1] - cy), flop) for flop in flops
                      if flop[1] == anchor["clock"] and flop[3]]
        anchor["flop_at"] = None
        if candidates:
            distance, flop = min(candidates, key=lambda entry: entry[0])
            if distance <= FLOP_REACH:
                x0, y0, x1, _ = flop[4]
                anchor["flop_at"] = (x1, y0)
                anchor["flop_beside"] = flop[2]

    # Placement region of each group's gates and of its flip-flop
    def region_group(point):
        for group, entry in design["groups"].items():
            region = entry["region"]
            if region and any(in_box(point, tuple(value / layout.unit for value in box))
                              for box in design["regions"].get(region, [])):
                return group
        return ""

    for anchor in anchors:
        anchor["region_group"] = region_group(anchor["centre"])
        anchor["flop_region_group"] = region_group(anchor["flop_at"]) if anchor["flop_at"] else anchor["region_group"]

    # Numbered north to south, west to east
    anchors.sort(key=lambda a: (-round(a["centre"][1]), a["centre"][0]))
    reach = [min(abs(cx - a["centre"][0]) + abs(cy - a["centre"][1]) for a in anchors) for cx, cy in centres]
    figures = {
        "core": core, "phase": phase, "base_steps": base_steps, "dense_steps": dense_steps,
        "grid_worst": grid_worst, "added": added, "worst": max(reach), "cells": len(standard),
        "edge_points": len(centres) - len(standard), "edges": edges,
        "unit_clock": unit_clock,
    }
    return anchors, figures


def group_width(masters):
    """Width of a group's footprint: its cells in GROUP_ROWS rows."""
    return max(sum(width for width, _ in row) for row in arrange(masters))


def group_cells(masters):
    """The cells of one group as (type, master, index), ties included."""
    cells = [(kind, master, k) for kind, master, count in GROUP for k in range(count)]
    low = high = 0
    for kind, master, _ in cells:
        for pin in signal_pins(masters[master], "INPUT"):
            if pin == CLOCK_PIN and kind == FLOP_TYPE:
                continue
            if pin in HIGH_PINS:
                high += 1
            else:
                low += 1
    cells += [(TIE_LOW[0], TIE_LOW[1], k) for k in range(math.ceil(low / TIE_LOADS))]
    cells += [(TIE_HIGH[0], TIE_HIGH[1], k) for k in range(math.ceil(high / TIE_LOADS))]
    return cells


def arrange(masters, with_flop=True):
    """Cells of a group in GROUP_ROWS rows of balanced width, widest first: rows of (width, cell)."""
    for _, master, _ in group_cells(masters):
        if master not in masters:
            raise InputError(f"no LEF view of the spare cell {master}")
    cells = sorted((cell for cell in group_cells(masters) if with_flop or cell[0] != FLOP_TYPE),
                   key=lambda cell: -masters[cell[1]]["size"][0])
    rows = [[] for _ in range(GROUP_ROWS)]
    for cell in cells:
        row = min(rows, key=lambda r: sum(width for width, _ in r))
        row.append((masters[cell[1]]["size"][0], cell))
    return rows


def place_anchors(anchors, rows, width):
    """Each anchor moved to where its footprint fits; anchors that meet become one."""
    placed = []
    for anchor in anchors:
        left, bottom = rows.fit(anchor["point"][0], anchor["point"][1], width)
        centre = (left + width / 2, bottom + GROUP_ROWS * rows.height / 2)
        if any(abs(centre[0] - other["centre"][0]) + abs(centre[1] - other["centre"][1]) < MERGE_DISTANCE
               for other in placed):
            continue
        anchor = dict(anchor, left=left, bottom=bottom, centre=centre)
        placed.append(anchor)
    return placed


def fill(anchors, centres, reach, rows, width):
    """Groups added where cells lie farther than PLAN_REACH from every group; returns how many."""
    added = 0
    while True:
        uncovered = [index for index, distance in enumerate(reach) if distance > PLAN_REACH]
        if not uncovered:
            return added
        step = max(1, len(uncovered) // 300)
        best = None
        for index in uncovered[::step]:
            left, bottom = rows.fit(centres[index][0], centres[index][1], width)
            centre = (left + width / 2, bottom + GROUP_ROWS * rows.height / 2)
            covered = sum(1 for other in uncovered
                          if abs(centres[other][0] - centre[0]) + abs(centres[other][1] - centre[1]) <= PLAN_REACH)
            if best is None or covered > best[0]:
                best = (covered, left, bottom, centre)
        covered, left, bottom, centre = best
        if covered == 0:
            raise InputError(f"no group place covers the cell at ({centres[uncovered[0]][0]:.1f}, "
                             f"{centres[uncovered[0]][1]:.1f})")
        anchors.append({"point": centre, "unit": None, "own_clock": False, "source": "fill",
                        "left": left, "bottom": bottom, "centre": centre})
        for index, (cx, cy) in enumerate(centres):
            reach[index] = min(reach[index], abs(cx - centre[0]) + abs(cy - centre[1]))
        added += 1


# ----------------------------------------------------------------------------
# Tcl
# ----------------------------------------------------------------------------
def write_tcl(path, source, layout, anchors, figures):
    masters = layout.masters
    width = group_width(masters)
    clock_nets = {}
    for port in sorted({anchor["clock"] for anchor in anchors}):
        if port not in layout.design["ports"]:
            raise InputError(f"no port {port} in the layout")
        clock_nets[port] = layout.design["ports"][port]
    lines = [
        "# Spare cell groups: written by flow/spares.py from " + source + ";",
        "# the placement stage writes it anew on each run, and flow/place.tcl sources it.",
        f"# {len(anchors)} groups; base grid {figures['base_steps'][0]:.1f} um by {figures['base_steps'][1]:.1f} um, "
        f"dense grid {figures['dense_steps'][0]:.1f} um by {figures['dense_steps'][1]:.1f} um, column phase "
        f"{figures['phase']:.1f}; {figures['added']} groups added for reach",
        "",
        "proc spare_net {name} {",
        "    odb::dbNet_create [ord::get_db_block] $name",
        "}",
        "",
        "# A cell at its place (um), its pins on the named nets, in a region's group if one is named",
        "proc spare_cell {name master x y group pins} {",
        "    set block [ord::get_db_block]",
        "    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]",
        "    foreach {pin net} $pins {",
        "        [$inst findITerm $pin] connect [$block findNet $net]",
        "    }",
        "    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]",
        "    $inst setPlacementStatus PLACED",
        "    if {$group ne \"\"} {",
        "        [$block findGroup $group] addInst $inst",
        "    }",
        "    lappend ::spare_cells $name",
        "}",
        "",
        "set spare_cells {}",
        "set spare_tie_nets {}",
        "set spare_flops {}",
    ]
    for number, anchor in enumerate(anchors, 1):
        tag = f"{PREFIX}{number:02d}"
        unit = f", {anchor['unit']}" if anchor["unit"] else ""
        region = f", region {anchor['region_group']}" if anchor["region_group"] else ""
        beside = f", flip-flop beside {anchor['flop_beside']}" if anchor["flop_at"] else ""
        lines += ["", f"# Group {number:02d} at ({anchor['centre'][0]:.1f}, {anchor['centre'][1]:.1f}) um: "
                      f"{anchor['source']} grid{unit}, {anchor['clock']}{region}{beside}"]

        # Ties and the inputs that each serves
        low_pins, high_pins = [], []
        for kind, master, k in group_cells(masters):
            if kind in (TIE_LOW[0], TIE_HIGH[0]):
                continue
            for pin in signal_pins(masters[master], "INPUT"):
                if pin == CLOCK_PIN and kind == FLOP_TYPE:
                    continue
                (high_pins if pin in HIGH_PINS else low_pins).append((f"{tag}_{kind}_{k}", pin))
        nets = {}
        for pins, (kind, _, level) in ((low_pins, TIE_LOW), (high_pins, TIE_HIGH)):
            for k in range(math.ceil(len(pins) / TIE_LOADS)):
                net = f"{tag}_{level}_{k}"
                lines.append(f"spare_net {net}")
                lines.append(f"lappend spare_tie_nets {net}")
                nets[f"{tag}_{kind}_{k}"] = [("L_" + level.upper(), net)]
                for cell, pin in pins[k * TIE_LOADS:(k + 1) * TIE_LOADS]:
                    nets.setdefault(cell, []).append((pin, net))

        # Cells, row by row from the footprint's lower-left corner, and the
        # flip-flop beside its neighbour where it has one
        arrangement = arrange(masters, anchor["flop_at"] is None)
        if anchor["flop_at"] is not None:
            arrangement.append([(0.0, (FLOP_TYPE, master, 0)) for kind, master, _ in GROUP if kind == FLOP_TYPE])
        for index, row in enumerate(arrangement):
            x = anchor["left"] + (width - sum(w for w, _ in row)) / 2
            x = anchor["left"] + round((x - anchor["left"]) / layout.site) * layout.site
            y = anchor["bottom"] + index * layout.row_height
            if index == GROUP_ROWS:
                x, y = anchor["flop_at"]
            for cell_width, (kind, master, k) in row:
                name = f"{tag}_{kind}_{k}"
                pins = list(nets.get(name, []))
                if kind == FLOP_TYPE:
                    pins.append((CLOCK_PIN, clock_nets[anchor["clock"]]))
                    lines.append(f"lappend spare_flops {name}")
                words = " ".join(f"{pin} {{{net}}}" for pin, net in pins)
                group = anchor["flop_region_group"] if kind == FLOP_TYPE else anchor["region_group"]
                lines.append(f"spare_cell {name} {master} {x:.3f} {y:.3f} {{{group}}} {{{words}}}")
                x += cell_width
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) < 4:
        sys.exit("spares: FAIL: usage: spares.py PLACED.def OUT.tcl LEF...")
    source, out, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        masters, row_height = read_lefs(lefs)
        if row_height is None:
            raise InputError("no SITE in the LEF files")
        design = read_def(source)
        layout = Layout(design, masters)
        layout.row_height = row_height
        rows = Rows(layout)
        layout.site = rows.site
        if any(name.startswith(PREFIX) for name in design["components"]):
            raise InputError(f"{source} already holds spare cells")
        anchors, figures = plan(layout, rows)
        write_tcl(out, source, layout, anchors, figures)
    except InputError as error:
        sys.exit(f"spares: FAIL: {error}")
    cells = group_cells(masters)
    area = sum(masters[master]["size"][0] * masters[master]["size"][1] for _, master, _ in cells)
    clocks = collections.Counter(anchor["clock"] for anchor in anchors)
    sources = collections.Counter(anchor["source"] for anchor in anchors)
    units = collections.Counter(anchor["unit"] for anchor in anchors if anchor["unit"])
    print(f"spares: {len(anchors)} groups of {len(cells)} cells ({area:.1f} um2 each, {area * len(anchors):.0f} um2): "
          + ", ".join(f"{count} {source}" for source, count in sorted(sources.items())))
    print("spares: dense grid: " + ", ".join(f"{count} in the {unit}" for unit, count in units.items()))
    print("spares: flip-flop clocks: " + ", ".join(f"{count} {clock}" for clock, count in sorted(clocks.items()))
          + f"; {sum(1 for anchor in anchors if anchor['flop_at'])} flip-flops beside a flip-flop on their clock's "
          f"root net, the others in their group")
    print(f"spares: base grid {figures['base_steps'][0]:.1f} by {figures['base_steps'][1]:.1f} um, dense grid "
          f"{figures['dense_steps'][0]:.1f} by {figures['dense_steps'][1]:.1f} um; farthest of {figures['cells']} "
          f"cells and {figures['edge_points']} points on the {', '.join(figures['edges'])} edges from a group centre {figures['grid_worst']:.1f} um on the grids, {figures['worst']:.1f} um after "
          f"{figures['added']} added groups")


if __name__ == "__main__":
    main()

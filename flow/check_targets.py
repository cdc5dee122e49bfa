# ============================================================================
# check_targets.py: placed layout held to floorplan and scan targets
# ============================================================================
import os
import re
import sys

# The frozen core comes from the floorplan's own constants
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The core is frozen for 53% of routed cells and macros, so the placed
# layout, ahead of the clock tree and the routing repairs, sits a little below.
UTILIZATION_MAX  = 53.5     # percent of the core, cells and macros, placed
UTILIZATION_MIN  = 48.0
ASPECT           = 1.4      # die width over height
ASPECT_BAND      = 0.01     # relative
SINGLE_PORT      = "RM_IHPSG13_1P_256x64_c2_bm_bist"
TWO_PORT         = "RM_IHPSG13_2P_256x32_c2_bm_bist"
MACROS           = {SINGLE_PORT: 10, TWO_PORT: 2}
CHAINS           = 8
ACLK_CHAIN       = 7
SIGNAL_LAYERS    = ("Metal2", "Metal5")
# Spare flip-flops (flow/spares.py) stay out of the chains
SPARE            = re.compile(r"spare_g\d+_[a-z0-9]+_\d+$")

# Pin sides: name patterns, edge, and the span along the edge (west to east
# on north, south to north on east and west) as fractions of the die side
THIRD = 1.0 / 3.0
PIN_SIDES = [
    (["vid*", "aud*"],                                   "west",  0.0,   1.0),
    (["ctl_*"],                                          "north", 0.0,   0.5),
    (["eth_*"],                                          "north", 0.5,   1.0),
    (["s_axil_*"],                                       "north", 0.0,   1.0),
    (["clk", "aclk", "rst_n", "scan_en", "test_mode",
      "scan_in*", "scan_out*"],                          "north", THIRD, 2 * THIRD),
    (["link_*", "phy_ready"],                            "east",  THIRD, 2 * THIRD),
    (["crd_inc*"],                                       "east",  0.0,   THIRD),
]

KIT_LEFS = [
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
] + ["ihp-sg13g2/libs.ref/sg13g2_sram/lef/%s.lef" % name for name in MACROS]

HORIZONTAL = ("N", "S", "FN", "FS")


class InputError(Exception):
    pass


def wildcard(pattern, name):
    """Only * is special, since port names hold brackets."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def plain(name):
    return name.replace("\\", "")


def count(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


# ----------------------------------------------------------------------------
# LEF: layers, cell sizes and pin directions
# ----------------------------------------------------------------------------
def read_lefs(paths):
    layers, masters, sites = [], {}, {}
    for path in paths:
        try:
            lines = [line.split("#")[0] for line in open(path)]
        except OSError as error:
            raise InputError("can't read %s: %s" % (path, error.strerror))
        macro = pin = layer = site = None
        skipping = False
        for line in lines:
            words = line.split()
            if not words or words[0] == "PROPERTYDEFINITIONS" or skipping:
                skipping = bool(words) and (skipping or words[0] == "PROPERTYDEFINITIONS") and words[0] != "END"
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and layer:
                layers.append(layer)
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and site:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = ""
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == macro["name"]:
                macro = None
    return layers, masters, sites


# ----------------------------------------------------------------------------
# DEF: outline, rows, components, pins, blockages, nets
# ----------------------------------------------------------------------------
SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES",
            "REGIONS", "GROUPS", "SCANCHAINS", "FILLS", "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES")


def point(words, at):
    """The ( x y ) at words[at], as integers."""
    return int(float(words[at + 1])), int(float(words[at + 2]))


def read_def(path):
    try:
        words = " ".join(line.split("#")[0] for line in open(path)).split()
    except OSError as error:
        raise InputError("can't read %s: %s" % (path, error.strerror))
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}}
    section, body, current, at = None, [], [], 0
    while at < len(words):
        word = words[at]
        if not current and word == "END" and at + 1 < len(words):
            if words[at + 1] == section:
                read_section(design, section, body)
                section, body = None, []
                at += 2
                continue
            if words[at + 1] == "DESIGN":
                break
        if word != ";":
            current.append(word)
        elif current and section:
            body.append(current)
            current = []
        elif current and current[0] in SECTIONS:
            section = current[0]
            current = []
        elif current:
            top_level(design, current)
            current = []
        at += 1
    if design["die"] is None:
        raise InputError("%s has no DIEAREA" % path)
    return design


def top_level(design, statement):
    head = statement[0]
    if head == "UNITS":
        design["units"] = int(statement[3])
    elif head == "DIEAREA":
        (x0, y0), (x1, y1) = point(statement, 1), point(statement, 5)
        design["die"] = (x0, y0, x1, y1)
    elif head == "ROW":
        site, x, y = statement[2], int(statement[3]), int(statement[4])
        count_x, count_y = int(statement[7]), int(statement[9])
        step_x = int(statement[11]) if len(statement) > 11 else 0
        design["rows"].append((site, x, y, count_x, count_y, step_x))


def read_section(design, section, body):
    if section == "COMPONENTS":
        for words in body:
            if words[0] != "-":
                continue
            component = {"master": words[2], "status": "UNPLACED", "at": None, "orient": "N", "halo": (0, 0, 0, 0)}
            for at, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[at - 1] == "+":
                    component["status"] = word
                    component["at"] = point(words, at + 1)
                    component["orient"] = words[at + 5]
                elif word == "HALO" and words[at - 1] == "+":
                    offset = 1 + (words[at + 1] == "SOFT")
                    component["halo"] = tuple(int(value) for value in words[at + offset:at + offset + 4])
            design["components"][words[1]] = component
    elif section == "PINS":
        for words in body:
            if words[0] != "-":
                continue
            pin = {"net": words[1], "direction": "", "use": "SIGNAL", "special": False,
                   "layer": None, "status": "UNPLACED", "at": None}
            for at, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[at + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[at + 1]
                elif word == "USE":
                    pin["use"] = words[at + 1]
                elif word == "SPECIAL":
                    pin["special"] = True
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[at + 1]
                elif word in ("PLACED", "FIXED", "COVER") and pin["at"] is None:
                    pin["status"] = word
                    pin["at"] = point(words, at + 1)
            design["pins"][words[1]] = pin
    elif section == "BLOCKAGES":
        for words in body:
            if words[:2] != ["-", "PLACEMENT"] or "SOFT" in words or "PARTIAL" in words:
                continue
            for at, word in enumerate(words):
                if word == "RECT":
                    (x0, y0), (x1, y1) = point(words, at + 1), point(words, at + 5)
                    design["blockages"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    elif section == "NETS":
        for words in body:
            if words[0] != "-":
                continue
            connections = []
            at = 2
            while at + 3 < len(words) and words[at] == "(":
                connections.append((words[at + 1], words[at + 2]))
                at += 4
            design["nets"][words[1]] = connections


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def box(component, master, units):
    width, height = (round(size * units) for size in master["size"])
    if component["orient"] not in HORIZONTAL:
        width, height = height, width
    x, y = component["at"]
    return x, y, x + width, y + height


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_of(design, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x in design["rows"]:
        if site not in sites:
            raise InputError("row site %s is not in the LEFs" % site)
        width, height = (round(size * design["units"]) for size in sites[site])
        boxes.append((x, y, x + max(count_x * step_x, width), y + count_y * height))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_placement(layout):
    design = layout["design"]
    loose = [plain(name) for name, c in design["components"].items() if c["at"] is None]
    if loose:
        return False, "%s unplaced, such as %s" % (count(len(loose), "instance"), " ".join(loose[:3]))
    return True, "%d instances placed" % len(design["components"])


def check_utilization(layout):
    design, masters, units = layout["design"], layout["masters"], layout["design"]["units"]
    core = layout["core"]
    if core is None:
        return False, "the layout has no rows, so no core"
    used = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("CORE SPACER"):
            continue
        used += master["size"][0] * master["size"][1]
    core_um2 = area(core) / units / units
    percent = 100.0 * used / core_um2
    ok = UTILIZATION_MIN <= percent <= UTILIZATION_MAX
    return ok, "%.2f%% of a %.0f um2 core (target %.1f to %.1f)" % (percent, core_um2, UTILIZATION_MIN, UTILIZATION_MAX)


def check_core(layout):
    core, masters, units = layout["core"], layout["masters"], layout["design"]["units"]
    if core is None:
        return False, "the layout has no rows, so no core"
    size = {name: dict(zip(("width", "height"), masters[name]["size"])) for name in (SINGLE_PORT, TWO_PORT)}
    width, height = floorplan.core_size(size[SINGLE_PORT], size[TWO_PORT])
    actual = ((core[2] - core[0]) / units, (core[3] - core[1]) / units)
    ok = abs(actual[0] - width) < floorplan.SITE_WIDTH / 2 and abs(actual[1] - height) < floorplan.ROW_HEIGHT / 2
    return ok, "core %.2f by %.2f um (frozen %.2f by %.2f)" % (actual[0], actual[1], width, height)


def check_aspect(layout):
    x0, y0, x1, y1 = layout["design"]["die"]
    ratio = (x1 - x0) / (y1 - y0)
    ok = abs(ratio / ASPECT - 1.0) <= ASPECT_BAND
    return ok, "die %.1f by %.1f um, %.3f:1 (target %.1f:1 within %.0f%%)" % (
        (x1 - x0) / layout["design"]["units"], (y1 - y0) / layout["design"]["units"], ratio, ASPECT, 100 * ASPECT_BAND)


def check_keepouts(layout):
    design, masters, units = layout["design"], layout["masters"], layout["design"]["units"]
    core, die = layout["core"], design["die"]
    zones = list(design["blockages"])
    macro_boxes = []
    for name, component in design["components"].items():
        if name in layout["macros"]:
            x0, y0, x1, y1 = box(component, masters[component["master"]], units)
            left, bottom, right, top = component["halo"]
            zones.append((x0 - left, y0 - bottom, x1 + right, y1 + top))
            macro_boxes.append((name, (x0, y0, x1, y1)))
    faults = []
    for name, rect in macro_boxes:
        if core and not (core[0] <= rect[0] and core[1] <= rect[1] and rect[2] <= core[2] and rect[3] <= core[3]):
            faults.append("macro %s leaves the core" % plain(name))
    for (first, a), (second, b) in ((p, q) for i, p in enumerate(macro_boxes) for q in macro_boxes[i + 1:]):
        if overlap(a, b):
            faults.append("macros %s and %s overlap" % (plain(first), plain(second)))
    intruders, outside = [], []
    for name, component in design["components"].items():
        if name in layout["macros"] or component["at"] is None:
            continue
        rect = box(component, masters[component["master"]], units)
        if any(overlap(rect, zone) for zone in zones):
            intruders.append(plain(name))
        limit = core or die
        if not (limit[0] <= rect[0] and limit[1] <= rect[1] and rect[2] <= limit[2] and rect[3] <= limit[3]):
            outside.append(plain(name))
    if intruders:
        faults.append("%s on a macro, its halo or a placement blockage, such as %s"
                      % (count(len(intruders), "cell"), " ".join(intruders[:3])))
    if outside:
        faults.append("%s outside the core, such as %s" % (count(len(outside), "cell"), " ".join(outside[:3])))
    if faults:
        return False, "; ".join(faults)
    return True, "%d macros, their halos and %d placement blockages hold no cell" % (len(macro_boxes), len(design["blockages"]))


def edge_of(at, die):
    """The die edge nearest a pin, and the pin's place along it as a fraction."""
    x, y = at
    x0, y0, x1, y1 = die
    gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    edge = min(gaps, key=gaps.get)
    along = (x - x0) / (x1 - x0) if edge in ("north", "south") else (y - y0) / (y1 - y0)
    return edge, along, gaps[edge]


def check_pins(layout):
    design = layout["design"]
    die, units = design["die"], design["units"]
    faults, south, east_upper, counted = [], [], [], 0
    for name, pin in sorted(design["pins"].items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        label = plain(name)
        counted += 1
        if pin["at"] is None:
            faults.append("%s is unplaced" % label)
            continue
        edge, along, gap = edge_of(pin["at"], die)
        if gap > 2 * units:
            faults.append("%s is %.1f um inside the die edge" % (label, gap / units))
            continue
        if edge == "south":
            south.append(label)
        if edge == "east" and along > 2 * THIRD:
            east_upper.append(label)
        rule = next((rule for rule in PIN_SIDES if any(wildcard(pattern, label) for pattern in rule[0])), None)
        if rule is None:
            faults.append("%s has no side in the plan" % label)
        elif edge != rule[1] or not rule[2] <= along <= rule[3]:
            faults.append("%s sits on the %s edge at %.2f, not the %s edge between %.2f and %.2f"
                          % (label, edge, along, rule[1], rule[2], rule[3]))
    if south:
        faults.insert(0, "%s on the south edge, such as %s" % (count(len(south), "pin"), " ".join(south[:3])))
    if east_upper:
        faults.insert(0, "%s in the upper third of the east edge, such as %s" % (count(len(east_upper), "pin"), " ".join(east_upper[:3])))
    if faults:
        return False, "; ".join(faults[:6]) + ("; and %d more" % (len(faults) - 6) if len(faults) > 6 else "")
    return True, "%d signal pins on their edges, none south, east upper third empty" % counted


def check_macros(layout):
    design, masters, units = layout["design"], layout["masters"], layout["design"]["units"]
    found = {}
    for name in layout["macros"]:
        found.setdefault(design["components"][name]["master"], []).append(name)
    faults = []
    for master, wanted in MACROS.items():
        if len(found.get(master, [])) != wanted:
            faults.append("%d of %s, not %d" % (len(found.get(master, [])), master, wanted))
    for master in sorted(set(found) - set(MACROS)):
        faults.append("%s is not in the plan" % master)
    unplaced = [name for name in layout["macros"] if design["components"][name]["at"] is None]
    for name in unplaced:
        faults.append("%s is unplaced" % plain(name))
    upper = [name for name in layout["macros"] if design["components"][name]["orient"] == "N" and name not in unplaced]
    lower = [name for name in layout["macros"] if design["components"][name]["orient"] == "FS" and name not in unplaced]
    other = [name for name in layout["macros"] if name not in upper + lower + unplaced]
    for name in other:
        faults.append("%s is in %s, neither R0 nor MX" % (plain(name), design["components"][name]["orient"]))
    pairs, taken = 0, set()
    for name in sorted(lower):
        component = design["components"][name]
        rect = box(component, masters[component["master"]], units)
        above = [(design["components"][other]["at"][1], other) for other in upper
                 if other not in taken and design["components"][other]["master"] == component["master"]
                 and design["components"][other]["at"][0] == rect[0] and design["components"][other]["at"][1] >= rect[3]]
        if not above:
            faults.append("%s in MX has no R0 twin straight above it" % plain(name))
            continue
        taken.add(min(above)[1])
        pairs += 1
    for name in sorted(set(upper) - taken):
        faults.append("%s in R0 has no MX twin straight below it" % plain(name))
    if faults:
        return False, "; ".join(faults[:6])
    return True, "%d pairs, each R0 above MX" % pairs


def connectivity(layout):
    """Driver and loads of every net, and the net on every instance pin."""
    design, masters = layout["design"], layout["masters"]
    drivers, loads, pin_net = {}, {}, {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[instance, pin] = net
            if instance == "PIN":
                port = design["pins"].get(pin, {})
                outward = port.get("direction") == "INPUT"
            else:
                master = masters.get(design["components"].get(instance, {}).get("master"), {"pins": {}})
                outward = master["pins"].get(pin) == "OUTPUT"
            if outward:
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    return drivers, loads, pin_net


def inputs_of(master):
    return [pin for pin, direction in master["pins"].items() if direction == "INPUT"]


def outputs_of(master):
    return [pin for pin, direction in master["pins"].items() if direction == "OUTPUT"]


def passes_through(master):
    """A buffer, inverter or delay cell: one input, one output, no clock."""
    return len(inputs_of(master)) == 1 and len(outputs_of(master)) == 1 and "CLK" not in master["pins"]


def clock_port(layout, instance, net_of, drivers):
    """The port whose clock reaches the instance's CLK pin, through buffers and clock gates."""
    design, masters = layout["design"], layout["masters"]
    net = net_of.get((instance, "CLK"))
    for _ in range(64):
        if net is None or net not in drivers:
            return None
        source, pin = drivers[net]
        if source == "PIN":
            return plain(pin)
        master = masters[design["components"][source]["master"]]
        if "CLK" in master["pins"] and master["pins"]["CLK"] == "INPUT":
            net = net_of.get((source, "CLK"))
        elif passes_through(master):
            net = net_of.get((source, inputs_of(master)[0]))
        else:
            return None
    return None


def next_stops(layout, net, loads, net_of, scan_flops):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    design, masters = layout["design"], layout["masters"]
    stops, frontier, seen = [], [net], set()
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in loads.get(current, []):
            if instance == "PIN" and plain(pin).startswith("scan_out"):
                stops.append(("port", plain(pin)))
            elif instance == "PIN":
                continue
            elif pin == "SCD" and instance in scan_flops:
                stops.append(("flop", instance))
            else:
                master = masters[design["components"][instance]["master"]]
                if passes_through(master) and pin in master["pins"]:
                    onward = net_of.get((instance, outputs_of(master)[0]))
                    if onward:
                        frontier.append(onward)
    return stops


def check_chains(layout):
    design, masters = layout["design"], layout["masters"]
    drivers, loads, net_of = connectivity(layout)
    flops = {name for name, c in design["components"].items()
             if "CLK" in masters[c["master"]]["pins"] and "Q" in outputs_of(masters[c["master"]])}
    scan_flops = {name for name in flops if {"SCD", "SCE"} <= set(masters[design["components"][name]["master"]]["pins"])}
    faults, chained, lengths = [], set(), []
    for chain in range(CHAINS):
        start = net_of.get(("PIN", "scan_in[%d]" % chain))
        if start is None:
            faults.append("scan_in[%d] drives nothing" % chain)
            continue
        members, stops, ended = [], next_stops(layout, start, loads, net_of, scan_flops), False
        while True:
            if len(stops) != 1:
                faults.append("chain %d %s after %s" % (chain, "forks" if stops else "stops", count(len(members), "flip-flop")))
                break
            kind, name = stops[0]
            if kind == "port":
                ended = name == "scan_out[%d]" % chain
                if not ended:
                    faults.append("chain %d ends at %s" % (chain, name))
                break
            if name in chained or name in members:
                faults.append("chain %d meets %s a second time" % (chain, plain(name)))
                break
            members.append(name)
            master = masters[design["components"][name]["master"]]
            stops = []
            for pin in outputs_of(master):
                if (name, pin) in net_of:
                    stops += next_stops(layout, net_of[name, pin], loads, net_of, scan_flops)
        spare = [plain(name) for name in members if SPARE.match(plain(name))]
        if spare:
            faults.append("chain %d holds the spare flip-flop %s" % (chain, spare[0]))
        chained.update(members)
        lengths.append(len(members))
        if not ended:
            continue
        wanted = "aclk" if chain == ACLK_CHAIN else "clk"
        strangers = [plain(name) for name in members if clock_port(layout, name, net_of, drivers) != wanted]
        if strangers:
            faults.append("chain %d holds %s not clocked by %s, such as %s"
                          % (chain, count(len(strangers), "flip-flop"), wanted, " ".join(strangers[:3])))
    spares = {name for name in flops - chained if SPARE.match(plain(name))}
    left = sorted(plain(name) for name in flops - chained - spares)
    if left:
        faults.append("%s on no chain, such as %s" % (count(len(left), "flip-flop"), " ".join(left[:3])))
    if faults:
        return False, "; ".join(faults[:6])
    return True, "%d chains of %s flip-flops, chain %d on aclk alone; %s on none" \
        % (CHAINS, "/".join(map(str, lengths)), ACLK_CHAIN, count(len(spares), "spare flip-flop"))


def routing_settings(paths):
    """(lowest, highest, file) for every signal routing-layer setting in the flow's files."""
    found = []
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError("can't read %s: %s" % (path, error.strerror))
        text = text.replace("\\\n", " ")
        for match in re.finditer(r"^\s*set_routing_layers\b.*?-signal\s+\{?(\w+)\s*-\s*(\w+)", text, re.M):
            found.append((match.group(1), match.group(2), path))
        low = re.findall(r"^\s*(?:export\s+)?MIN_ROUTING_LAYER\s*[?:]?=\s*(\w+)", text, re.M)
        high = re.findall(r"^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[?:]?=\s*(\w+)", text, re.M)
        for lowest, highest in zip(low, high):
            found.append((lowest, highest, path))
    return found


def check_layers(layout):
    layers = layout["layers"]
    faults = []
    settings = routing_settings(layout["settings"])
    if not settings:
        faults.append("no signal routing layers are set in %s" % (" ".join(layout["settings"]) or "the flow's settings (none given)"))
    for lowest, highest, path in settings:
        if (lowest, highest) != SIGNAL_LAYERS:
            faults.append("%s routes signals on %s to %s" % (path, lowest, highest))
    allowed = layers[layers.index(SIGNAL_LAYERS[0]):layers.index(SIGNAL_LAYERS[1]) + 1] if set(SIGNAL_LAYERS) <= set(layers) else []
    if not allowed:
        faults.append("the technology LEF lacks %s or %s" % SIGNAL_LAYERS)
    wrong = sorted(plain(name) for name, pin in layout["design"]["pins"].items()
                   if not pin["special"] and pin["use"] not in ("POWER", "GROUND") and pin["layer"] not in allowed)
    if wrong:
        faults.append("%s outside %s to %s, such as %s" % (count(len(wrong), "signal pin"), SIGNAL_LAYERS[0], SIGNAL_LAYERS[1], " ".join(wrong[:3])))
    if faults:
        return False, "; ".join(faults)
    return True, "signals on %s to %s in %s, and every signal pin too" % (SIGNAL_LAYERS[0], SIGNAL_LAYERS[1], count(len(settings), "setting"))


CHECKS = [
    ("placement",   check_placement),
    ("utilization", check_utilization),
    ("aspect",      check_aspect),
    ("core",        check_core),
    ("keepouts",    check_keepouts),
    ("pins",        check_pins),
    ("macros",      check_macros),
    ("chains",      check_chains),
    ("layers",      check_layers),
]

# Checks that need no cell locations
UNPLACED_CHECKS = ("placement", "utilization", "aspect", "core", "pins", "macros", "chains", "layers")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
USAGE = "usage: check_targets.py PLACED.def [FLOW_SETTINGS ...] [--lef FILE ...]"


def main(argv):
    lefs, files = [], []
    words = list(argv)
    while words:
        word = words.pop(0)
        if word == "--lef" and words:
            lefs.append(words.pop(0))
        elif word.startswith("-"):
            print(USAGE)
            return 1
        else:
            files.append(word)
    if not files:
        print(USAGE)
        return 1
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    try:
        layers, masters, sites = read_lefs([os.path.join(kit, path) for path in KIT_LEFS] + lefs)
        design = read_def(files[0])
        core = core_of(design, sites)
        unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
        if unknown:
            raise InputError("masters missing from the LEFs: %s" % " ".join(unknown[:5]))
    except InputError as error:
        print("FAIL input       %s" % error)
        return 1
    layout = {"design": design, "masters": masters, "layers": layers, "settings": files[1:], "core": core}
    layout["macros"] = [name for name, c in design["components"].items()
                        if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")]
    placed = check_placement(layout)[0]
    failed = 0
    for name, check in CHECKS:
        if placed or name in UNPLACED_CHECKS:
            ok, text = check(layout)
        else:
            ok, text = False, "not judged on a layout that is not fully placed"
        failed += not ok
        print("%s %-12s %s" % ("PASS" if ok else "FAIL", name, text))
    print("targets: %d of %d met in %s" % (len(CHECKS) - failed, len(CHECKS), files[0]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

# ============================================================================
# metal_patch.py: connection changes of a metal-only ECO on a routed DEF
# ============================================================================
# The DEF side of the metal-only ECO stage (eco/metal_route.mk):
#
#   prepare START.def PATCH.json OUT_DIR LEF...
#       Applies the patch's connection changes to the start DEF's nets and
#       decides, for each net that the patch touches, what is routed:
#         new      a net of the patch's new_nets: routed whole;
#         reroute  an existing net that loses a pin and whose wiring lies
#                  wholly on the ECO layers: its wiring is removed and the
#                  net is routed whole (unwire: no pin is left to join);
#         prune    an existing net that loses a pin and has wiring outside
#                  the ECO layers: starting at the lost pin, each wiring
#                  statement is removed that touches no remaining pin and
#                  without which the remaining pins stay joined. Where that
#                  leaves a via's pad below the layer's minimum area, the
#                  part of the removed wire next to it stays (a stub within
#                  the old wire). The step fails if the removed branch
#                  reaches outside the ECO layers or if what stays still
#                  touches the lost pin;
#         branch   an existing net that gains a pin: its wiring stays, and
#                  a branch is routed to the new pins from the anchor, the
#                  instance pin of the net nearest to them that its wiring
#                  reaches through vias on the ECO layers alone, or the
#                  net's driver where it is at most ANCHOR_DRIVER_UM further
#                  or the nearest is over LONG_BRANCH_UM away (a branch from
#                  the driver puts no antenna on the gates).
#                  A net that loses and gains is pruned first where it is
#                  not rerouted.
#       Writes OUT_DIR/unrouted.def (the start DEF with the new connections
#       and the pruned or removed wiring; every other line as it was),
#       OUT_DIR/plan.json, OUT_DIR/plan.tcl for the routing session, and
#       OUT_DIR/prepare.txt.
#
#   splice OUT_DIR ROUTED.def FINAL.def
#       Adds the wiring that the routing session made for the routed nets
#       (taken from its DEF) to unrouted.def, as text, and writes the final
#       DEF. Every line of unrouted.def outside those nets stays as it was.
#
#   verify START.def FINAL.def OUT_DIR LEF...
#       Compares the final DEF with the start DEF: every line outside the
#       NETS section is the same but the net count, every net that the plan
#       does not name is the same text, each touched net has the planned
#       connections, every wiring line that was removed or added lies on
#       the ECO layers, no added shape lies over a macro (LEF class BLOCK)
#       but where it touches a pin of that macro on its own net, and each
#       touched net's pins are joined by its metal in one piece (wires,
#       vias and pins that touch on a layer), with no piece of wiring that
#       reaches no pin, unless the start had the net so.
#       Writes OUT_DIR/verify.txt, and OUT_DIR/checks.txt for
#       eco/metal_check.tcl: the areas around the changed wiring, the
#       touched nets and their pins.
#
#   checks OUT_DIR
#       Compares what eco/metal_check.tcl found on the start DEF
#       (OUT_DIR/check_start) and on the final DEF (OUT_DIR/check_final):
#       no design rule violation that the start did not have in those areas,
#       and no antenna violation on a touched net. Writes
#       OUT_DIR/checks_report.txt.
#
# ECO_LAYERS (environment, default Metal1-Metal4) are the layers on which
# wiring may be removed or added, with the cut layers between them.
#
# The patch (JSON):
#   {"new_nets": ["eco_fix1_n0", ...],
#    "connect": [{"inst": "spare_g03_nand2_0", "pin": "A", "net": "u_regs.x"},
#                {"inst": "u_regs.r$_DFF_PP0_", "pin": "D", "net": "eco_fix1_n0"},
#                {"inst": "spare_g03_inv_0", "pin": "A",
#                 "net": {"inst": "u_regs.y$_DFF_PP0_", "pin": "Q"}}]}
# Each connect entry takes an instance pin off its present net (a spare
# input's tie net, a register's D net) and puts it on the named net: an
# existing net by name, a new net of new_nets, or by query the net that
# a named instance pin is on in the start DEF. Names may be given with or
# without the DEF's escapes. A "comment" key is allowed anywhere.
#
# Exits 1 with "metal-eco: FAIL: ..." on any fault.

import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import (Def, EcoError, Geometry, Wire, centre, parse_wire, read_lef, shapes_touch,  # noqa: E402
                     touches, transform, union_area)

NAME = "metal-eco"
ECO_LAYERS = os.environ.get("ECO_LAYERS", "Metal1-Metal4")


def fail(message):
    print(f"{NAME}: FAIL: {message}")
    sys.exit(1)


def say(message, out=None):
    print(f"{NAME}: {message}")
    if out is not None:
        out.append(message)


def allowed_layers(tech):
    first, last = ECO_LAYERS.split("-")
    return set(tech.layer_range(first, last))


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
class Names:
    """Finds DEF names of instances and nets from names with or without the
    DEF's backslash escapes."""

    def __init__(self, design):
        self.design = design
        self.inst = self._table(design.components)
        self.net = self._table(design.nets)

    @staticmethod
    def _table(names):
        table = collections.defaultdict(list)
        for name in names:
            table[name.replace("\\", "")].append(name)
        return table

    def find(self, kind, name):
        objects = self.design.components if kind == "inst" else self.design.nets
        if name in objects:
            return name
        table = self.inst if kind == "inst" else self.net
        found = table.get(name.replace("\\", ""), [])
        if len(found) == 1:
            return found[0]
        if len(found) > 1:
            raise EcoError(f"{kind} name {name} matches {len(found)} DEF names: {found[:3]}")
        return None


def escape_new(name):
    """A new net's name as the DEF writes it: brackets that are not a bus bit
    at the end are escaped."""
    if "[" in name and not name.endswith("]"):
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def check_keys(entry, allowed, where):
    unknown = set(entry) - set(allowed) - {"comment"}
    if unknown:
        raise EcoError(f"{where}: unknown key(s) {sorted(unknown)}")


def read_patch(path, design, tech):
    try:
        patch = json.load(open(path))
    except (OSError, ValueError) as error:
        raise EcoError(f"can't read patch {path}: {error}")
    if not isinstance(patch, dict):
        raise EcoError(f"{path}: the patch is not a JSON object")
    check_keys(patch, ("connect", "new_nets"), path)
    names = Names(design)
    pin_net = design.net_of_pin()
    new_nets = []
    for name in patch.get("new_nets", []):
        if names.find("net", name) is not None:
            raise EcoError(f"new net {name} already exists")
        escaped = escape_new(name)
        if escaped in new_nets:
            raise EcoError(f"new net {name} is listed twice")
        new_nets.append(escaped)
    changes = []
    seen = set()
    if not patch.get("connect"):
        raise EcoError(f"{path}: no connect entries")
    for number, entry in enumerate(patch["connect"]):
        where = f"connect entry {number + 1}"
        check_keys(entry, ("inst", "pin", "net"), where)
        for key in ("inst", "pin", "net"):
            if key not in entry:
                raise EcoError(f"{where}: no {key}")
        inst = names.find("inst", entry["inst"])
        if inst is None:
            raise EcoError(f"{where}: no instance {entry['inst']}")
        master = design.components[inst][0]
        if master not in tech.macros:
            raise EcoError(f"{where}: no LEF macro {master}")
        pin = entry["pin"]
        lef_pin = tech.macros[master].pins.get(pin)
        if lef_pin is None:
            raise EcoError(f"{where}: {master} has no pin {pin}")
        if lef_pin["use"] in ("POWER", "GROUND"):
            raise EcoError(f"{where}: {inst}/{pin} is a supply pin")
        if (inst, pin) in seen:
            raise EcoError(f"{where}: {inst}/{pin} is connected twice")
        seen.add((inst, pin))
        target = entry["net"]
        if isinstance(target, dict):
            check_keys(target, ("inst", "pin"), f"{where} net query")
            other = names.find("inst", target.get("inst", ""))
            if other is None:
                raise EcoError(f"{where}: net query names no instance {target.get('inst')}")
            net = pin_net.get((other, target.get("pin")))
            if net is None:
                raise EcoError(f"{where}: {other}/{target.get('pin')} is on no net")
        else:
            net = names.find("net", target)
            if net is None:
                net = escape_new(target)
                if net not in new_nets:
                    raise EcoError(f"{where}: net {target} is neither in the DEF nor in new_nets")
        old = pin_net.get((inst, pin))
        if old == net:
            raise EcoError(f"{where}: {inst}/{pin} is already on {net}")
        changes.append({"inst": inst, "pin": pin, "old": old, "net": net})
    return new_nets, changes


# ----------------------------------------------------------------------------
# Wiring as a graph of shapes
# ----------------------------------------------------------------------------
class WireGraph:
    """The wiring statements of one net as nodes, joined where their shapes
    touch on a layer; pins join the statements that touch them."""

    def __init__(self, geometry, design, net):
        self.lines = list(net.wire_lines)
        self.wires = [parse_wire(design.lines[index])[0] for index in self.lines]
        self.shapes = [geometry.wire_shapes(wire) for wire in self.wires]
        self.layers = [{layer for layer, _ in shapes} for shapes in self.shapes]
        count = len(self.wires)
        self.neighbours = [set() for _ in range(count)]
        by_layer = collections.defaultdict(list)
        for node, shapes in enumerate(self.shapes):
            for layer, rect in shapes:
                by_layer[layer].append((rect, node))
        for items in by_layer.values():
            items.sort()
            for position, (rect, node) in enumerate(items):
                for other_rect, other in items[position + 1:]:
                    if other_rect[0] > rect[2]:
                        break
                    if other != node and other_rect[1] <= rect[3] and rect[1] <= other_rect[3]:
                        self.neighbours[node].add(other)
                        self.neighbours[other].add(node)

    def touching(self, pin_shapes):
        return {node for node, shapes in enumerate(self.shapes) if shapes_touch(shapes, pin_shapes)}

    def components(self, live, terminals):
        """Groups of terminal names that the live nodes join; terminals maps
        a name to the set of nodes that touch it."""
        parent = {}

        def root(item):
            while parent.setdefault(item, item) != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        def join(a, b):
            parent[root(a)] = root(b)
        for node in live:
            root(("node", node))
            for other in self.neighbours[node]:
                if other in live:
                    join(("node", node), ("node", other))
        for name, nodes in terminals.items():
            root(("pin", name))
            for node in nodes:
                if node in live:
                    join(("pin", name), ("node", node))
        groups = collections.defaultdict(set)
        for name in terminals:
            groups[root(("pin", name))].add(name)
        return list(groups.values())


def prune(geometry, design, net, lost, remaining, allowed):
    """Removes the wiring that led only to the lost pins. Starting at the
    lost pins, a statement is removed when it touches no remaining pin and
    the remaining pins stay joined as they were without it. A statement on a
    layer outside the allowed ones stays, and so does the wiring beyond it:
    the branch is cut below it, and the part left is a stub of the net that
    keeps it (on the base layout of release 1.3 the branch to the control
    gate's enable ran on Metal5 from the driver's side). Returns the set of
    removed line indices and whether the remaining pins were joined before;
    raises EcoError where a lost pin can't be cut off within the allowed
    layers."""
    graph = WireGraph(geometry, design, net)
    keep_pins = {pin: graph.touching(geometry.pin_shapes(*pin)) for pin in remaining}
    lost_pins = {pin: graph.touching(geometry.pin_shapes(*pin)) for pin in lost}
    anchored = set().union(*keep_pins.values()) if keep_pins else set()
    live = set(range(len(graph.wires)))

    def partition(nodes):
        return sorted(sorted(group) for group in graph.components(nodes, keep_pins))
    joined_before = partition(live)
    removed = set()
    held_outside = set()
    frontier = set().union(*lost_pins.values())
    while frontier:
        next_frontier = set()
        for node in sorted(frontier):
            if node in removed or node in anchored:
                continue
            if graph.layers[node] - allowed:
                held_outside.add(node)
                continue
            trial = live - {node}
            if partition(trial) == joined_before:
                removed.add(node)
                live = trial
                next_frontier |= graph.neighbours[node] & live
        frontier = next_frontier - removed
    name = net.name
    for pin in lost:
        touching = graph.touching(geometry.pin_shapes(*pin)) & live
        if touching:
            text = design.lines[graph.lines[min(touching)]].strip()
            raise EcoError(f"net {name}: wiring that stays still touches the lost pin {'/'.join(pin)}: {text}")
    was_joined = len(joined_before) == 1
    stubs = min_area_stubs(geometry, graph, removed, live, remaining, lost, allowed, name)
    held = sorted({layer for node in held_outside for layer in graph.layers[node] - allowed})
    return {graph.lines[node] for node in removed}, was_joined, stubs, held


def min_area_stubs(geometry, graph, removed, live, remaining, lost, allowed, name):
    """Where a removed wire leaves the metal that stays on its layer (a via's
    pad at the junction, say) below the layer's minimum area, the part of
    that wire next to it stays, as long as the area needs. The stub lies
    within the removed wire, so it keeps that wire's spacing. Returns the
    stubs as DEF wiring lines."""
    tech = geometry.tech
    pin_shapes = [shape for pin in remaining for shape in geometry.pin_shapes(*pin)]
    lost_shapes = [shape for pin in lost for shape in geometry.pin_shapes(*pin)]
    stubs = []
    for layer, least in tech.min_area.items():
        if layer not in allowed:
            continue
        on_layer = {node: [r for l, r in graph.shapes[node] if l == layer] for node in live}
        on_layer = {node: rects for node, rects in on_layer.items() if rects}
        cut = [node for node in removed if graph.wires[node].kind == "segment" and graph.wires[node].layer == layer]
        done = set()
        for wire_node in cut:
            (_, wire_rect), = graph.shapes[wire_node]
            start = [node for node, rects in on_layer.items()
                     if any(touches(r, wire_rect) for r in rects)]
            if not start or frozenset(start) & done:
                continue
            # the island of metal on this layer that the wire touched
            island = set(start)
            stack = list(start)
            while stack:
                node = stack.pop()
                for other, rects in on_layer.items():
                    if other not in island and any(touches(a, b) for a in on_layer[node] for b in rects):
                        island.add(other)
                        stack.append(other)
            done |= island
            rects = [r for node in island for r in on_layer[node]]
            rects += [r for l, r in pin_shapes if l == layer and any(touches(r, x) for x in rects)]
            if union_area(rects) >= least:
                continue
            stub = grow_stub(geometry, graph.wires[wire_node], rects, least)
            if stub is None:
                raise EcoError(f"net {name}: removing a wire on {layer} leaves metal below the minimum area, "
                               f"and no part of that wire makes it up")
            if shapes_touch(geometry.wire_shapes(stub[0]), lost_shapes):
                raise EcoError(f"net {name}: the stub kept for the minimum area on {layer} touches a lost pin")
            stubs.append(stub[1])
    return stubs


def grow_stub(geometry, wire, island, least):
    """The shortest part of a removed segment, from its end at the island,
    that brings the island to the minimum area: (Wire, DEF line) or None."""
    (ax, ay), (bx, by) = wire.points
    (_, full), = geometry.wire_shapes(wire)
    # the end that touches the island comes first
    ends = [((ax, ay), (bx, by)), ((bx, by), (ax, ay))]
    for (px, py), (qx, qy) in ends:
        end_wire = Wire(wire.layer, "segment", points=((px, py), (px, py)))
        (_, end_rect), = geometry.wire_shapes(end_wire)
        if not any(touches(end_rect, r) for r in island):
            continue
        length = abs(qx - px) + abs(qy - py)
        step = 10
        for reach in range(step, length + step, step):
            reach = min(reach, length)
            sx = px + (reach if qx > px else -reach if qx < px else 0)
            sy = py + (reach if qy > py else -reach if qy < py else 0)
            stub = Wire(wire.layer, "segment", points=((px, py), (sx, sy)))
            (_, rect), = geometry.wire_shapes(stub)
            if union_area(island + [rect]) >= least:
                if sx == px:
                    text = f"      NEW {wire.layer} ( {px} {py} ) ( * {sy} )"
                else:
                    text = f"      NEW {wire.layer} ( {px} {py} ) ( {sx} * )"
                return stub, text
    return None


# ----------------------------------------------------------------------------
# DEF text of a net
# ----------------------------------------------------------------------------
def wire_body(line):
    """A wiring line without its opening words (+ ROUTED or NEW) and end."""
    text = line.strip().rstrip(";").rstrip()
    for opener in ("+ ROUTED ", "NEW "):
        if text.startswith(opener):
            return text[len(opener):]
    raise EcoError(f"wiring line without + ROUTED or NEW: {text[:80]}")


def net_text(name, connections, attributes, wire_lines):
    """DEF lines of a net, written as laypnr writes them: the connections on
    the header line, then one wiring statement a line."""
    head = f"    - {name}"
    parts = [head]
    line = head
    for inst, pin in connections:
        item = f" ( {inst} {pin} )"
        if len(line) + len(item) > 240 and line != head:
            parts[-1] = line
            line = "     " + item
            parts.append(line)
        else:
            line += item
        parts[-1] = line
    if attributes:
        parts[-1] += " " + attributes
    lines = list(parts)
    for position, text in enumerate(wire_lines):
        opener = "+ ROUTED " if position == 0 else "NEW "
        body = wire_body(text)
        stripped = text.lstrip()
        indent = text[:len(text) - len(stripped)] or "      "
        if stripped.startswith(opener) and not text.rstrip().endswith(";"):
            # the line as it was
            lines.append(text)
        else:
            lines.append(f"{indent}{opener}{body}")
    lines[-1] = lines[-1].rstrip() + " ;"
    return lines


# ----------------------------------------------------------------------------
# prepare
# ----------------------------------------------------------------------------
def prepare(start_path, patch_path, out_dir, lef_paths):
    tech = read_lef(lef_paths)
    design = Def(start_path)
    geometry = Geometry(tech, design)
    allowed = allowed_layers(tech)
    new_nets, changes = read_patch(patch_path, design, tech)
    report = []

    # connections after the patch
    connections = {name: list(net.connections) for name, net in design.nets.items()}
    for name in new_nets:
        connections[name] = []
    lost = collections.defaultdict(list)
    gained = collections.defaultdict(list)
    for change in changes:
        pin = (change["inst"], change["pin"])
        if change["old"] is not None:
            connections[change["old"]].remove(pin)
            lost[change["old"]].append(pin)
        connections[change["net"]].append(pin)
        gained[change["net"]].append(pin)
    touched = sorted(set(lost) | set(gained))

    # one driver on each touched net that has loads
    for name in touched:
        pins = connections[name]
        drivers = [p for p in pins if geometry.pin_direction(*p) == "OUTPUT"]
        if len(drivers) > 1:
            raise EcoError(f"net {name} would have {len(drivers)} drivers: {drivers}")
        if not drivers and len(pins) > 0:
            raise EcoError(f"net {name} would have no driver: {pins}")
        if len(pins) == 1:
            say(f"note: net {name} is left with its driver alone", report)

    plan = {"start_def": start_path, "patch": patch_path, "layers": ECO_LAYERS, "nets": {}}
    replaced = {}          # net name -> list of DEF lines
    for name in touched:
        pins = connections[name]
        entry = {"pins": [list(p) for p in pins], "lost": [list(p) for p in lost[name]],
                 "gained": [list(p) for p in gained[name]], "route_pins": [], "held": False,
                 "removed_lines": 0}
        if name in new_nets:
            if len(pins) < 2:
                raise EcoError(f"new net {name} has {len(pins)} pin(s)")
            entry["kind"] = "new"
            entry["route_pins"] = entry["pins"]
            replaced[name] = net_text(name, pins, "+ USE SIGNAL", [])
            plan["nets"][name] = entry
            continue
        net = design.nets[name]
        wires = design.wires(net)
        layers = set()
        for wire in wires:
            layers |= geometry.wire_layers(wire)
        kept = list(net.wire_lines)
        if lost[name] and layers <= allowed:
            entry["kind"] = "reroute" if len(pins) > 1 else "unwire"
            entry["removed_lines"] = len(kept)
            kept = []
            if len(pins) > 1:
                entry["route_pins"] = entry["pins"]
        elif not wires and len(pins) > 1:
            entry["kind"] = "reroute"
            entry["route_pins"] = entry["pins"]
        else:
            kinds = []
            if lost[name]:
                remaining = [p for p in net.connections if p not in lost[name]]
                removed, joined, stubs, held = prune(geometry, design, net, lost[name], remaining, allowed)
                if held:
                    say(f"note: net {name}: the branch to {', '.join('/'.join(p) for p in lost[name])} is cut below "
                        f"its wiring on {', '.join(held)}, which stays on the net as a stub", report)
                kept = [index for index in kept if index not in removed]
                entry["stubs"] = stubs
                entry["removed_lines"] = len(removed)
                kinds.append("prune")
                if not joined:
                    say(f"note: net {name}'s remaining pins were not joined by its wiring before the change", report)
            if gained[name]:
                originals = [p for p in net.connections if p not in lost[name]]
                if not originals:
                    raise EcoError(f"net {name} keeps none of its pins to anchor a branch on")
                targets = [centre([r for _, r in geometry.pin_shapes(*p)]) for p in gained[name]]

                def cost(pin):
                    x, y = centre([r for _, r in geometry.pin_shapes(*pin)])
                    return sum(abs(x - tx) + abs(y - ty) for tx, ty in targets)
                anchor, vias = choose_anchor(geometry, design, kept, originals, cost, allowed, name, len(targets))
                entry["anchor"] = list(anchor)
                entry["anchor_distance_um"] = round(cost(anchor) / 1000.0, 2)
                entry["anchor_vias"] = vias
                entry["route_pins"] = [list(anchor)] + entry["gained"]
                entry["held"] = True
                kinds.append("branch")
            entry["kind"] = "+".join(kinds)
        entry["wired_layers"] = sorted(layers, key=tech.layers.index)
        replaced[name] = net_text(name, pins, net.attributes,
                                  [design.lines[i] for i in kept] + entry.get("stubs", []))
        plan["nets"][name] = entry

    # the unrouted DEF: touched nets rewritten in place, new nets at the end
    lines = design.lines
    out = []
    nets_start, nets_end = design.sections["NETS"]
    skip = {}
    for name in touched:
        if name in design.nets:
            net = design.nets[name]
            skip[net.first] = (net.last, name)
    index = 0
    while index < len(lines):
        if index == nets_start:
            out.append(f"NETS {len(design.nets) + len(new_nets)} ;")
        elif index in skip:
            last, name = skip[index]
            out.extend(replaced[name])
            index = last
        elif index == nets_end:
            for name in new_nets:
                out.extend(replaced[name])
            out.append(lines[index])
        else:
            out.append(lines[index])
        index += 1
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "unrouted.def"), "w") as handle:
        handle.write("\n".join(out))
    with open(os.path.join(out_dir, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    write_plan_tcl(plan, os.path.join(out_dir, "plan.tcl"))

    for name in touched:
        entry = plan["nets"][name]
        text = f"{entry['kind']:<14} {name}: {len(entry['pins'])} pins"
        if entry["lost"]:
            text += f", loses {' '.join('/'.join(p) for p in entry['lost'])}"
        if entry["gained"]:
            text += f", gains {' '.join('/'.join(p) for p in entry['gained'])}"
        if entry["removed_lines"]:
            text += f", {entry['removed_lines']} wiring lines removed"
        if entry.get("stubs"):
            text += f", {len(entry['stubs'])} kept in part for the minimum area"
        if "anchor" in entry:
            text += f", branch from {'/'.join(entry['anchor'])} ({entry['anchor_distance_um']} um)"
        if entry.get("wired_layers"):
            text += f", wiring on {' '.join(entry['wired_layers'])}"
        say(text, report)
    routed = [name for name in touched if plan["nets"][name]["route_pins"]]
    say(f"{len(changes)} pin changes, {len(touched)} nets touched, {len(routed)} to route, "
        f"{len(new_nets)} new", report)
    with open(os.path.join(out_dir, "prepare.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")


# A branch from a load pin, whose driver the net reaches only above the
# branch's layers, puts the branch's whole metal on the gates that it joins
# while those layers are made (the antenna ratio); from the driver's pin the
# driver's diffusion takes it. The driver's pin is therefore the anchor
# where it lies at most this much further from each new pin than the
# nearest pin that can be an anchor.
ANCHOR_DRIVER_UM = 100
# A branch longer than this from a load pin takes the driver's pin wherever
# it lies: on the base layout of release 1.3 four branches of 420 to 880 um
# from load pins of the write data nets broke the antenna ratio.
LONG_BRANCH_UM = 200


def choose_anchor(geometry, design, kept, originals, cost, allowed, name, targets=1):
    """The pin of a net that a new branch starts from: of the instance pins
    whose wiring reaches them through vias on the ECO layers alone, the
    driver's output if it lies within ANCHOR_DRIVER_UM for each of the
    targets (new pins) of the nearest, or wherever it lies when the nearest
    is more than LONG_BRANCH_UM away for each target, else the nearest to
    the new pins.
    Those vias stay regular wiring in the routing session, so that the
    router reaches the pin through them; the rest of the net is held.
    Returns the pin and its vias as [via, x, y, line]."""
    wires = [(index, parse_wire(design.lines[index])[0]) for index in kept]
    eligible = []
    for pin in sorted(originals, key=lambda p: (cost(p), p)):
        if pin[0] == "PIN":
            continue
        pin_shapes = geometry.pin_shapes(*pin)
        touching = [(index, wire) for index, wire in wires
                    if shapes_touch(geometry.wire_shapes(wire), pin_shapes)]
        if not touching:
            continue
        if all(wire.kind == "via" and geometry.wire_layers(wire) <= allowed for _, wire in touching):
            eligible.append((pin, [[wire.via, wire.points[0][0], wire.points[0][1], wire_body(design.lines[index])]
                                   for index, wire in touching]))
    if not eligible:
        raise EcoError(f"net {name}: no pin of the net is reached by vias on {ECO_LAYERS} alone to start a branch "
                       f"from")
    nearest = cost(eligible[0][0])
    for pin, vias in eligible:
        if geometry.pin_direction(*pin) == "OUTPUT" and (cost(pin) <= nearest + ANCHOR_DRIVER_UM * 1000 * targets
                                                         or nearest > LONG_BRANCH_UM * 1000 * targets):
            return pin, vias
    return eligible[0]


def tcl_word(text):
    return "{" + text + "}"


def write_plan_tcl(plan, path):
    """The routing session's plan: for each net to route, its kind, whether
    its present wiring is held, and the pins that its new wiring joins."""
    with open(path, "w") as handle:
        handle.write("# Written by eco/metal_patch.py prepare; read by eco/metal_route.tcl\n")
        handle.write(f"set ::eco_layers {tcl_word(plan['layers'])}\n")
        handle.write("set ::eco_plan [dict create]\n")
        for name, entry in sorted(plan["nets"].items()):
            pins = " ".join(tcl_word(f"{tcl_word(inst)} {tcl_word(pin)}") for inst, pin in entry["route_pins"])
            all_pins = " ".join(tcl_word(f"{tcl_word(inst)} {tcl_word(pin)}") for inst, pin in entry["pins"])
            vias = " ".join(tcl_word(f"{via} {x} {y}") for via, x, y, _ in entry.get("anchor_vias", []))
            handle.write(f"dict set ::eco_plan {tcl_word(name)} [dict create kind {entry['kind']} "
                         f"held {int(entry['held'])} route_pins [list {pins}] pins [list {all_pins}] "
                         f"anchor_vias [list {vias}]]\n")


# ----------------------------------------------------------------------------
# splice
# ----------------------------------------------------------------------------
def splice(out_dir, routed_path, final_path):
    plan = json.load(open(os.path.join(out_dir, "plan.json")))
    base = Def(os.path.join(out_dir, "unrouted.def"))
    routed = Def(routed_path)
    lines = base.lines
    replace = {}
    added = 0
    for name, entry in plan["nets"].items():
        if not entry["route_pins"]:
            continue
        if name not in routed.nets or not routed.nets[name].wire_lines:
            raise EcoError(f"the routing session left net {name} without wiring")
        new_lines = [routed.lines[index] for index in routed.nets[name].wire_lines]
        net = base.nets[name]
        old_lines = [lines[index] for index in net.wire_lines]
        # the anchor's vias were regular wiring in the routing session, and
        # come back with the routed wiring
        for via in entry.get("anchor_vias", []):
            bodies = [wire_body(line) for line in old_lines]
            if via[3] not in bodies:
                raise EcoError(f"net {name}: anchor via {via[3]} is not in unrouted.def")
            del old_lines[bodies.index(via[3])]
        replace[net.first] = (net.last, net_text(name, net.connections, net.attributes, old_lines + new_lines))
        added += len(new_lines)
    out = []
    index = 0
    while index < len(lines):
        if index in replace:
            last, text = replace[index]
            out.extend(text)
            index = last + 1
            continue
        out.append(lines[index])
        index += 1
    with open(final_path, "w") as handle:
        handle.write("\n".join(out))
    say(f"spliced {added} wiring lines of {len(replace)} nets into {final_path}")


# ----------------------------------------------------------------------------
# verify
# ----------------------------------------------------------------------------
def verify(start_path, final_path, out_dir, lef_paths):
    tech = read_lef(lef_paths)
    plan = json.load(open(os.path.join(out_dir, "plan.json")))
    allowed = allowed_layers(tech)
    start = Def(start_path)
    final = Def(final_path)
    report = []
    faults = []
    geometry = Geometry(tech, final)

    # every line outside NETS
    def outside(design):
        first, last = design.sections["NETS"]
        return design.lines[:first], design.lines[last + 1:]
    for part, (a, b) in zip(("before NETS", "after NETS"), zip(outside(start), outside(final))):
        if a != b:
            diffs = sum(1 for x, y in zip(a, b) if x != y) + abs(len(a) - len(b))
            faults.append(f"{diffs} lines differ {part}")
    expected_count = len(start.nets) + sum(1 for e in plan["nets"].values() if e["kind"] == "new")
    if len(final.nets) != expected_count:
        faults.append(f"{len(final.nets)} nets, expected {expected_count}")
    footprints = macro_footprints(tech, final)
    say(f"{len(footprints)} macro footprints, closed to added wiring", report)
    start_geometry = Geometry(tech, start)
    joined = 0
    untouched = 0
    for name, net in start.nets.items():
        if name in plan["nets"]:
            continue
        other = final.nets.get(name)
        if other is None:
            faults.append(f"net {name} is missing")
            continue
        if start.lines[net.first:net.last + 1] != final.lines[other.first:other.last + 1]:
            faults.append(f"net {name}, which the patch does not touch, changed")
        untouched += 1
    say(f"{untouched} untouched nets are the same text", report)
    layer_count = collections.Counter()
    changed = []
    for name, entry in sorted(plan["nets"].items()):
        net = final.nets.get(name)
        if net is None:
            faults.append(f"touched net {name} is missing")
            continue
        expected = sorted(tuple(p) for p in entry["pins"])
        if sorted(net.connections) != expected:
            faults.append(f"net {name}: connections {sorted(net.connections)} differ from the plan's {expected}")
        before = collections.Counter()
        if name in start.nets:
            before = collections.Counter(wire_body(start.lines[i]) for i in start.nets[name].wire_lines)
        after = collections.Counter(wire_body(final.lines[i]) for i in net.wire_lines)
        removed = before - after
        new = after - before
        for text, sign in [(t, "removed") for t in removed.elements()] + [(t, "added") for t in new.elements()]:
            wire = parse_wire("      NEW " + text)
            if wire is None:
                faults.append(f"net {name}: {sign} wiring not understood: {text}")
                continue
            changed.extend(r for _, r in geometry.wire_shapes(wire[0]))
            layers = geometry.wire_layers(wire[0])
            if sign == "added":
                for layer, rect, macro in over_macros(geometry, footprints, wire[0], net.connections):
                    faults.append(f"net {name}: added wiring on {layer} lies over macro {macro} "
                                  f"({rect[0]} {rect[1]} {rect[2]} {rect[3]}): {text}")
            for layer in layers:
                layer_count[(sign, layer)] += 1
            if not layers <= allowed:
                faults.append(f"net {name}: {sign} wiring on {', '.join(sorted(layers - allowed))}: {text}")
        # Every pin of the net joined by its metal, as a trace of wires, vias
        # and pins finds it; the start's state where it was not
        groups, floating = pieces(geometry, final, net)
        if len(groups) > 1 or floating:
            text = (f"net {name}: its pins are in {len(groups)} pieces "
                    f"({'; '.join(' '.join('/'.join(pin) for pin in sorted(group)) for group in groups)}), "
                    f"{floating} pieces of wiring reach no pin")
            start_groups, start_floating = ((None, None) if name not in start.nets
                                            else pieces(start_geometry, start, start.nets[name]))
            if start_groups is not None and (len(start_groups) > 1 or start_floating):
                say(f"note: {text}, as at the start ({len(start_groups)} pieces, {start_floating} reach no pin)",
                    report)
            else:
                faults.append(text)
        else:
            joined += 1
        # A net routed again over the pins that it keeps can come out as a
        # part of its old wiring: only its removed branch then differs
        if entry["route_pins"] and not net.wire_lines:
            faults.append(f"net {name} was to be routed but has no wiring")
        elif entry["route_pins"] and not new:
            say(f"note: net {name}, routed again, kept part of its old wiring and gained none", report)
        say(f"{entry['kind']:<14} {name}: {len(net.connections)} pins as planned, "
            f"{sum(removed.values())} wiring lines removed, {sum(new.values())} added", report)
    say(f"{joined} of {len(plan['nets'])} touched nets have all their pins joined by their metal", report)
    for layer in tech.layers:
        if layer_count[("removed", layer)] or layer_count[("added", layer)]:
            say(f"shapes on {layer}: {layer_count[('removed', layer)]} removed, {layer_count[('added', layer)]} added",
                report)
    for fault in faults:
        say(f"fault: {fault}", report)
    write_checks(os.path.join(out_dir, "checks.txt"), changed, plan)
    with open(os.path.join(out_dir, "verify.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    if faults:
        fail(f"{len(faults)} faults in {final_path} against {start_path}")
    say(f"PASS: {final_path} differs from {start_path} only in the {len(plan['nets'])} touched nets, "
        f"on {ECO_LAYERS}")


def pieces(geometry, design, net):
    """A net's metal in pieces that touch: the groups of pins that its wiring
    and the pins' own shapes join, and the number of pieces of wiring that
    reach no pin"""
    graph = WireGraph(geometry, design, net)
    parent = {}

    def root(item):
        while parent.setdefault(item, item) != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for node in range(len(graph.wires)):
        root(("node", node))
        for other in graph.neighbours[node]:
            parent[root(("node", node))] = root(("node", other))
    for pin in net.connections:
        root(("pin", pin))
        for node in graph.touching(geometry.pin_shapes(*pin)):
            parent[root(("pin", pin))] = root(("node", node))
    groups = collections.defaultdict(set)
    for pin in net.connections:
        groups[root(("pin", pin))].add(pin)
    floating = {root(("node", node)) for node in range(len(graph.wires))} - set(groups)
    return list(groups.values()), len(floating)


def macro_footprints(tech, design):
    """{instance: box} of every placed block (LEF class BLOCK): over a macro
    only Metal5, above the ECO layers, is free for signals (LMX design
    specification, section 10.2), so no added wire may lie over one."""
    boxes = {}
    for inst, (master, origin, orient) in design.components.items():
        macro = tech.macros.get(master)
        if macro is None or not macro.cls.startswith("BLOCK"):
            continue
        if origin is None:
            raise EcoError(f"macro {inst} is not placed")
        boxes[inst] = transform((0, 0, macro.size[0], macro.size[1]), origin, orient, macro.size)
    return boxes


def over_macros(geometry, footprints, wire, connections):
    """(layer, rect, macro) of each shape of a wiring statement that overlaps
    a macro's footprint by more than its edge, but for a shape that touches
    a pin of that macro on the same net"""
    found = []
    for layer, rect in geometry.wire_shapes(wire):
        for inst, box in footprints.items():
            if not (rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]):
                continue
            own = [shape for other, pin in connections if other == inst for shape in geometry.pin_shapes(other, pin)]
            if shapes_touch([(layer, rect)], own):
                continue
            found.append((layer, rect, inst))
    return found


def write_checks(path, changed, plan):
    """The list of checks of eco/metal_check.tcl: the areas around the wiring
    that was removed or added (boxes within 20 um of one another merged,
    2 um around), the touched nets for the antenna check, and the pins that
    each touched net must have."""
    margin = 2000
    boxes = [(r[0] - margin, r[1] - margin, r[2] + margin, r[3] + margin) for r in changed]
    merged = True
    while merged:
        merged = False
        result = []
        for box in boxes:
            for position, other in enumerate(result):
                near = (box[0] - 20000 <= other[2] and other[0] <= box[2] + 20000 and
                        box[1] - 20000 <= other[3] and other[1] <= box[3] + 20000)
                if near:
                    result[position] = (min(box[0], other[0]), min(box[1], other[1]),
                                        max(box[2], other[2]), max(box[3], other[3]))
                    merged = True
                    break
            else:
                result.append(box)
        boxes = result
    with open(path, "w") as handle:
        for number, box in enumerate(sorted(boxes)):
            handle.write(f"area eco{number} {box[0]} {box[1]} {box[2]} {box[3]}\n")
        for name, entry in sorted(plan["nets"].items()):
            handle.write(f"net {name}\n")
            for inst, pin in entry["pins"]:
                handle.write(f"pin {name} {inst} {pin}\n")


def compare_checks(out_dir):
    """New design rule violations and antenna violations of the final layout
    against the start, in the areas of the ECO."""
    def lines(path):
        try:
            return open(path).read().splitlines()
        except OSError as error:
            fail(f"can't read {path}: {error}")
    start = collections.Counter(lines(os.path.join(out_dir, "check_start", "violations.txt")))
    final = collections.Counter(lines(os.path.join(out_dir, "check_final", "violations.txt")))
    areas = sum(1 for line in lines(os.path.join(out_dir, "checks.txt")) if line.startswith("area "))
    new = final - start
    gone = start - final
    report = []
    say(f"design rules in {areas} areas around the changed wiring: {sum(start.values())} violations at the start, "
        f"{sum(final.values())} in the final layout, {sum(new.values())} new", report)
    for item in sorted(new.elements()):
        say(f"new violation: {item}", report)
    for item in sorted(gone.elements()):
        say(f"violation gone: {item}", report)
    antenna_faults = 0
    for line in lines(os.path.join(out_dir, "check_final", "antennas.txt")):
        name, count = line.split("\t")
        if count == "absent" or not count.isdigit():
            say(f"antennas of {name}: not checked ({count})", report)
            antenna_faults += 1
        elif int(count) > 0:
            say(f"antennas of {name}: {count} violations", report)
            antenna_faults += 1
    nets = len(lines(os.path.join(out_dir, "check_final", "antennas.txt")))
    say(f"antennas: {nets} touched nets checked, {antenna_faults} with a violation or unchecked", report)
    with open(os.path.join(out_dir, "checks_report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    if new or antenna_faults:
        fail(f"{sum(new.values())} new design rule violations, {antenna_faults} nets with antenna violations")
    say("PASS: no new design rule violation and no antenna violation around the changed wiring")


def main(argv):
    if len(argv) < 2:
        fail("usage: metal_patch.py prepare|splice|verify|checks ...")
    try:
        if argv[1] == "prepare" and len(argv) >= 6:
            prepare(argv[2], argv[3], argv[4], argv[5:])
        elif argv[1] == "splice" and len(argv) == 5:
            splice(argv[2], argv[3], argv[4])
        elif argv[1] == "verify" and len(argv) >= 6:
            verify(argv[2], argv[3], argv[4], argv[5:])
        elif argv[1] == "checks" and len(argv) == 3:
            compare_checks(argv[2])
        else:
            fail(f"bad arguments: {' '.join(argv[1:])}")
    except EcoError as error:
        fail(str(error))


if __name__ == "__main__":
    main(sys.argv)

# ============================================================================
# spare_report.py: spare cells of a final DEF, their reach and their ties
# ============================================================================
# Usage: spare_report.py TITLE FINAL.def LEF...
#
# Reads a layout's DEF with the LEF views of its cells and macros and
# prints the spare cells (flow/spares.py makes them, named
# spare_g<NN>_<type>_<k>) by type with their count and area, their share of
# the standard-cell area, the reach of the groups and the checks below. A
# standard cell is a placed cell of class CORE (fill and decap cells,
# class CORE SPACER, apart); the spare cells are among them.
#
# Checks, each a PASS or FAIL line:
#   share    the spare cells, ties included, are SHARE_MIN to SHARE_MAX of
#            the standard-cell area
#   reach    every other standard cell lies within REACH um (Manhattan,
#            cell centre to cell centre) of a spare gate or flip-flop; the
#            farthest cell is named, and the farthest by Euclidean distance
#            too. Tie cells are not counted as spare cells for the reach.
#   groups   every group holds the cells of the group plan (GROUP in
#            flow/spares.py) with their tie cells, and every cell has the
#            master of its type
#   inputs   every input of a spare gate or flip-flop, its clock apart, is
#            on a net driven by a tie cell of the spares, low or high as the
#            plan ties it, and every such net serves spare cells alone
#   outputs  every output of a spare gate or flip-flop is open (no net, or a
#            net with no load)
#   clocks   every spare flip-flop's clock pin reaches a clock port through
#            the clock tree
#   cells    the cells other than spares and all cells keep the release's
#            bars (OTHER_CELLS_MAX, OTHER_AREA_MAX, ALL_AREA_MAX)
#
# Ends with 'spares: PASS' or with one 'spares: FAIL: ...' line per failed
# check, and exits 1 on a failed check or an input that can't be read.

import collections
import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

SHARE_MIN       = 1.0          # percent of the standard-cell area
SHARE_MAX       = 3.0
REACH           = 250.0        # um, Manhattan
# Release 1.4's bars, for the layout that serves both speed grades; a
# design with bars of its own gives them in SPARE_BARS as three numbers, in
# this order (flow/spares.mk: lmx_q1k's, from its first full pass)
OTHER_CELLS_MAX = 45000        # placed cells other than spares, fill apart
OTHER_AREA_MAX  = 745000.0     # um2
ALL_AREA_MAX    = 760000.0     # um2, spares included
TIE_TYPES       = (spares.TIE_LOW[0], spares.TIE_HIGH[0])


def fail(message):
    print(f"spares: FAIL: {message}")
    sys.exit(1)


def area_of(layout, name):
    width, height = layout.masters[layout.design["components"][name]["master"]]["size"]
    return width * height


def nearest(cells, targets, metric):
    """Farthest cell from its nearest target: (distance, cell, target). Targets are (name, x, y) by group."""
    boxes = []
    for group, members in targets.items():
        xs = [x for _, x, _ in members]
        ys = [y for _, _, y in members]
        boxes.append((min(xs), min(ys), max(xs), max(ys), members))
    worst = (-1.0, None, None)
    for name, cx, cy in cells:
        bounds = []
        for x0, y0, x1, y1, members in boxes:
            dx = max(x0 - cx, 0.0, cx - x1)
            dy = max(y0 - cy, 0.0, cy - y1)
            bounds.append((metric(dx, dy), members))
        bounds.sort(key=lambda entry: entry[0])
        best = (math.inf, None)
        for bound, members in bounds:
            if bound >= best[0]:
                break
            for target, x, y in members:
                distance = metric(abs(x - cx), abs(y - cy))
                if distance < best[0]:
                    best = (distance, target)
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    return worst


def read_bars():
    """The cell bars: the defaults above, or SPARE_BARS's three numbers."""
    global OTHER_CELLS_MAX, OTHER_AREA_MAX, ALL_AREA_MAX
    text = os.environ.get("SPARE_BARS")
    if text is None:
        return
    words = text.split()
    try:
        if len(words) != 3:
            raise ValueError
        OTHER_CELLS_MAX, OTHER_AREA_MAX, ALL_AREA_MAX = int(words[0]), float(words[1]), float(words[2])
    except ValueError:
        fail(f"bars: cannot read SPARE_BARS '{text}' (cells, um2 of the other cells, um2 of all cells)")


def main():
    read_bars()
    if len(sys.argv) < 4:
        fail("input: usage: spare_report.py TITLE FINAL.def LEF...")
    title, path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        masters, _ = spares.read_lefs(lefs)
        design = spares.read_def(path)
        layout = spares.Layout(design, masters)
        plan_cells = spares.group_cells(masters)
    except spares.InputError as error:
        fail(f"input: {error}")
    components = design["components"]

    # Standard cells and spare cells
    standard = [name for name, component in components.items()
                if component["at"] is not None and layout.is_standard(name)]
    unplaced = [name for name, component in components.items() if component["at"] is None]
    spare_names = [name for name in components if name.startswith(spares.PREFIX)]
    if not spare_names:
        fail(f"groups: {path} holds no spare cell ({spares.PREFIX}*)")
    groups = collections.defaultdict(dict)
    faults = collections.defaultdict(list)
    for name in spare_names:
        match = spares.CELL_NAME.match(name)
        if not match:
            faults["groups"].append(f"{name} is not named {spares.PREFIX}<NN>_<type>_<k>")
            continue
        groups[int(match.group(1))][(match.group(2), int(match.group(3)))] = name
    if unplaced:
        faults["groups"].append(f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")

    # Group contents against the plan
    expected = {(kind, k): master for kind, master, k in plan_cells}
    for number, members in sorted(groups.items()):
        missing = sorted(set(expected) - set(members))
        extra = sorted(set(members) - set(expected))
        if missing:
            faults["groups"].append(f"group {number:02d} lacks {', '.join(f'{kind}_{k}' for kind, k in missing)}")
        if extra:
            faults["groups"].append(f"group {number:02d} holds unplanned {', '.join(members[key] for key in extra)}")
        for key, name in members.items():
            if key in expected and components[name]["master"] != expected[key]:
                faults["groups"].append(f"{name} is a {components[name]['master']}, not a {expected[key]}")

    # Inputs, outputs, clocks
    level_of = {spares.TIE_LOW[1]: "low", spares.TIE_HIGH[1]: "high"}
    flop_clocks = collections.Counter()
    tie_nets = set()
    for name in sorted(spare_names):
        match = spares.CELL_NAME.match(name)
        if not match:
            continue
        kind = match.group(2)
        master = masters[components[name]["master"]]
        if kind in TIE_TYPES:
            for pin in spares.signal_pins(master, "OUTPUT"):
                if (name, pin) in layout.net_of:
                    tie_nets.add(layout.net_of[(name, pin)])
            continue
        for pin in spares.signal_pins(master, "INPUT"):
            net = layout.net_of.get((name, pin))
            if kind == spares.FLOP_TYPE and pin == spares.CLOCK_PIN:
                port = layout.clock_port(name)
                if port is None:
                    faults["clocks"].append(f"{name}/{pin} reaches no clock port (net {net})")
                else:
                    flop_clocks[port] += 1
                continue
            if net is None:
                faults["inputs"].append(f"{name}/{pin} is not connected")
                continue
            driver = layout.driver.get(net)
            driver_master = components[driver]["master"] if driver else None
            if driver is None or not driver.startswith(spares.PREFIX) or driver_master not in level_of:
                faults["inputs"].append(f"{name}/{pin} is on net {net}, driven by "
                                        f"{driver or 'no cell'}, not by a spare tie cell")
                continue
            wanted = "high" if pin in spares.HIGH_PINS else "low"
            if level_of[driver_master] != wanted:
                faults["inputs"].append(f"{name}/{pin} is tied {level_of[driver_master]}, not {wanted}")
        for pin in spares.signal_pins(master, "OUTPUT"):
            net = layout.net_of.get((name, pin))
            if net is not None and (layout.loads.get(net) or net in layout.port_of_net):
                load = layout.loads[net][0] if layout.loads.get(net) else ("PIN", layout.port_of_net[net])
                faults["outputs"].append(f"{name}/{pin} drives net {net} to {load[0]}/{load[1]}")
    for net in sorted(tie_nets):
        strangers = [f"{instance}/{pin}" for instance, pin in layout.loads.get(net, [])
                     if not instance.startswith(spares.PREFIX)]
        if strangers or net in layout.port_of_net:
            faults["inputs"].append(f"the spare tie net {net} also serves {(strangers or ['a port'])[0]}")

    # Areas and counts
    spare_set = set(spare_names)
    spare_area = sum(area_of(layout, name) for name in spare_names)
    standard_area = sum(area_of(layout, name) for name in standard)
    others = [name for name in standard if name not in spare_set]
    other_area = standard_area - spare_area
    share = 100.0 * spare_area / standard_area if standard_area else 0.0

    # Reach: every other standard cell to the nearest spare gate or flip-flop
    targets = collections.defaultdict(list)
    for name in spare_names:
        match = spares.CELL_NAME.match(name)
        if match and match.group(2) not in TIE_TYPES and components[name]["at"] is not None:
            targets[int(match.group(1))].append((name, *layout.centre(name)))
    cells = [(name, *layout.centre(name)) for name in others]
    if not targets or not cells:
        fail("reach: no spare gate or no other standard cell to measure")
    manhattan = nearest(cells, targets, lambda dx, dy: dx + dy)
    euclidean = nearest(cells, targets, lambda dx, dy: math.hypot(dx, dy))

    # Report
    print(f"# {title}")
    print(f"# Written by flow/spare_report.py (make spares) from {path}")
    print()
    print(f"{'type':<8} {'master':<18} {'cells':>6} {'area um2':>10}")
    by_type = collections.defaultdict(lambda: [None, 0, 0.0])
    for name in spare_names:
        match = spares.CELL_NAME.match(name)
        kind = match.group(2) if match else "unnamed"
        entry = by_type[kind]
        entry[0] = components[name]["master"]
        entry[1] += 1
        entry[2] += area_of(layout, name)
    order = [kind for kind, _, _ in spares.GROUP] + list(TIE_TYPES)
    for kind in sorted(by_type, key=lambda kind: order.index(kind) if kind in order else len(order)):
        master, count, area = by_type[kind]
        print(f"{kind:<8} {master:<18} {count:>6} {area:>10.1f}")
    print(f"{'spare cells':<27} {len(spare_names):>6} {spare_area:>10.1f}")
    tie_area = sum(by_type[kind][2] for kind in TIE_TYPES)
    print(f"{'  of which tie cells':<27} {sum(by_type[kind][1] for kind in TIE_TYPES):>6} {tie_area:>10.1f}")
    print()
    print(f"groups: {len(groups)}; spare flip-flops by clock: "
          + ", ".join(f"{port} {count}" for port, count in sorted(flop_clocks.items())))
    in_region = collections.Counter()
    for number, members in targets.items():
        gates = [(x, y) for name, x, y in members if not spares.CELL_NAME.match(name).group(2) == spares.FLOP_TYPE]
        centre = (sum(x for x, _ in gates) / len(gates), sum(y for _, y in gates) / len(gates))
        for region, boxes in design["regions"].items():
            if any(spares.in_box(centre, tuple(value / layout.unit for value in box)) for box in boxes):
                in_region[region] += 1
    print("groups whose gates lie in a placement region: "
          + (", ".join(f"{region} {count}" for region, count in sorted(in_region.items())) or "none"))
    print(f"standard cells, fill apart: {len(standard)} cells, {standard_area:.1f} um2; spare cells "
          f"{spare_area:.1f} um2, {share:.2f}% of it ({100.0 * spare_area / other_area:.2f}% of the other cells' area)")
    print(f"cells other than spares: {len(others)} placed, {other_area:.1f} um2")
    print(f"farthest standard cell from a spare gate or flip-flop: {manhattan[1]} "
          f"({components[manhattan[1]]['master']}) at ({layout.centre(manhattan[1])[0]:.1f}, "
          f"{layout.centre(manhattan[1])[1]:.1f}), {manhattan[0]:.1f} um Manhattan from {manhattan[2]}")
    print(f"farthest by Euclidean distance: {euclidean[1]} ({components[euclidean[1]]['master']}), "
          f"{euclidean[0]:.1f} um from {euclidean[2]}")
    print()

    verdicts = [
        ("share", SHARE_MIN <= share <= SHARE_MAX,
         f"spare cells {share:.2f}% of the standard-cell area (bar {SHARE_MIN:.0f}% to {SHARE_MAX:.0f}%)"),
        ("reach", manhattan[0] <= REACH,
         f"{manhattan[1]} lies {manhattan[0]:.1f} um from the nearest spare cell {manhattan[2]}"
         f"{', over' if manhattan[0] > REACH else ', within'} {REACH:.0f} um (Manhattan)"),
        ("groups", not faults["groups"],
         "; ".join(faults["groups"][:3]) or f"{len(groups)} groups, each with the {len(plan_cells)} cells of the plan"),
        ("inputs", not faults["inputs"],
         "; ".join(faults["inputs"][:3]) or "every spare input on a spare tie cell of its level, no tie net "
                                            "serving other cells"),
        ("outputs", not faults["outputs"],
         "; ".join(faults["outputs"][:3]) or "every spare output open"),
        ("clocks", not faults["clocks"] and sum(flop_clocks.values()) == len(groups),
         "; ".join(faults["clocks"][:3]) or f"{sum(flop_clocks.values())} spare flip-flops on the clock trees"),
        ("cells", len(others) <= OTHER_CELLS_MAX and other_area <= OTHER_AREA_MAX and standard_area <= ALL_AREA_MAX,
         f"other cells {len(others)} (bar {OTHER_CELLS_MAX}) and {other_area:.0f} um2 (bar {OTHER_AREA_MAX:.0f}); "
         f"all cells {standard_area:.0f} um2 (bar {ALL_AREA_MAX:.0f})"),
    ]
    for check, passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'} {check:<8} {text}")
    failed = [(check, text) for check, passed, text in verdicts if not passed]
    for check, text in failed:
        print(f"spares: FAIL: {check}: {text}")
    if failed:
        sys.exit(1)
    print("spares: PASS")


if __name__ == "__main__":
    main()

# ============================================================================
# spare_break.py: faulty copies of a final DEF for the spare cell report
# ============================================================================
# Usage: spare_break.py SOURCE.def TARGET.def KIND LEF...
#
# KIND is one of:
#   group  the group whose removal leaves a standard cell farthest from
#          the spare gates and flip-flops is taken out, cells and tie nets;
#          the copy is refused unless that cell then lies over the report's
#          REACH
#   open   the first input of the first group's first gate leaves its tie
#          net, and stays unconnected
#   logic  that input leaves its tie net for the output net of a gate of
#          the design
# Prints what it changed; flow/spare_report.py must fail on each copy.

import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
import spare_report  # noqa: E402
import spares  # noqa: E402


def refuse(message):
    sys.exit(f"spare_break: {message}")


def two_nearest(layout, cells, groups):
    """(nearest distance, its group, second distance) of each cell, Manhattan, to spare gates and flip-flops."""
    boxes = []
    for group, members in groups.items():
        xs = [x for _, x, _ in members]
        ys = [y for _, _, y in members]
        boxes.append((min(xs), min(ys), max(xs), max(ys), group, members))
    result = []
    for name, cx, cy in cells:
        bounds = sorted((max(x0 - cx, 0.0, cx - x1) + max(y0 - cy, 0.0, cy - y1), group, members)
                        for x0, y0, x1, y1, group, members in boxes)
        best = [(math.inf, None), (math.inf, None)]
        for bound, group, members in bounds:
            if bound >= best[1][0]:
                break
            distance = min(abs(x - cx) + abs(y - cy) for _, x, y in members)
            if distance < best[0][0]:
                best = [(distance, group), best[0]]
            elif distance < best[1][0]:
                best[1] = (distance, group)
        result.append((best[0][0], best[0][1], best[1][0], name))
    return result


def group_to_remove(source, lefs):
    masters, _ = spares.read_lefs(lefs)
    design = spares.read_def(source)
    layout = spares.Layout(design, masters)
    groups = {}
    others = []
    for name, component in design["components"].items():
        if component["at"] is None or not layout.is_standard(name):
            continue
        match = spares.CELL_NAME.match(name)
        if match is None:
            others.append((name, *layout.centre(name)))
        elif match.group(2) not in spare_report.TIE_TYPES:
            groups.setdefault(int(match.group(1)), []).append((name, *layout.centre(name)))
    distances = two_nearest(layout, others, groups)
    worst_kept = {}
    for group in groups:
        worst_kept[group] = max(
            (second if nearest_group == group else first, name)
            for first, nearest_group, second, name in distances)
    group, (distance, name) = max(worst_kept.items(), key=lambda item: item[1][0])
    if distance <= spare_report.REACH:
        refuse(f"no single group's removal puts a cell over {spare_report.REACH:.0f} um (at most {distance:.1f} um)")
    print(f"spare_break: group {group:02d} taken out; {name} then lies {distance:.1f} um from a spare cell")
    return group


def rewrite(source, target, drop_cell, drop_net, pin_moves):
    """Copy of a DEF without the cells and nets that the predicates name, with pins moved between nets.

    pin_moves: {(instance, pin): new net or None}."""
    removed_cells = 0
    removed_nets = 0
    placed = {key: False for key, net in pin_moves.items() if net}
    lines = open(source).read().split("\n")
    out = []
    section = None
    skipping = False
    for line in lines:
        text = line.strip()
        if text.startswith(("COMPONENTS ", "NETS ")) and text.endswith(";") and section is None:
            section = text.split()[0]
        elif text.startswith("END ") and text.split()[1] == section:
            section = None
        if section == "COMPONENTS" and text.startswith("- ") and drop_cell(text.split()[1].replace("\\", "")):
            removed_cells += 1
            continue
        if section == "NETS":
            name = None
            if text.startswith("- "):
                name = text.split()[1]
                skipping = drop_net(name.replace("\\", ""))
                if skipping:
                    removed_nets += 1
            if skipping:
                if text.endswith(";"):
                    skipping = False
                continue
            for (instance, pin) in pin_moves:
                line = line.replace(f"( {instance} {pin} ) ", "").replace(f"( {instance} {pin} )", "")
            for cell_name in re.findall(r"\( (spare_\S+) \S+ \)", line):
                if drop_cell(cell_name):
                    line = re.sub(r"\( " + re.escape(cell_name) + r" \S+ \) ?", "", line)
            for (instance, pin), net in pin_moves.items():
                if name is not None and net == name.replace("\\", ""):
                    if f"- {name} " in line:
                        line = line.replace(f"- {name} ", f"- {name} ( {instance} {pin} ) ", 1)
                    else:
                        line = line.rstrip() + f" ( {instance} {pin} )"
                    placed[(instance, pin)] = True
        out.append(line)
    if not all(placed.values()):
        refuse(f"no net {', '.join(pin_moves[key] for key, done in placed.items() if not done)} in {source}")
    text = "\n".join(out)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - removed_cells} ;", text, flags=re.M)
    text = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) - removed_nets} ;", text, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)
    return removed_cells, removed_nets


def main():
    if len(sys.argv) < 5 or sys.argv[3] not in ("group", "open", "logic", "repair"):
        refuse("usage: spare_break.py SOURCE.def TARGET.def group|open|logic|repair LEF...")
    source, target, kind, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    if kind == "group":
        group = group_to_remove(source, lefs)
        prefix = f"{spares.PREFIX}{group:02d}_"
        cells, nets = rewrite(source, target, lambda name: name.startswith(prefix),
                              lambda name: name.startswith(prefix), {})
        print(f"spare_break: {cells} cells and {nets} tie nets of group {group:02d} out of {target}")
        return
    masters, _ = spares.read_lefs(lefs)
    design = spares.read_def(source)
    layout = spares.Layout(design, masters)
    gate = None
    for name in sorted(design["components"]):
        match = spares.CELL_NAME.match(name)
        if match and match.group(2) == spares.GROUP[0][0]:
            gate = name
            break
    if gate is None:
        refuse(f"no spare {spares.GROUP[0][0]} gate in {source}")
    pin = spares.signal_pins(masters[design["components"][gate]["master"]], "INPUT")[0]
    new_net = None
    if kind in ("logic", "repair"):
        for net, driver in sorted(layout.driver.items()):
            if kind == "logic" and not driver.startswith(spares.PREFIX) and layout.loads.get(net) \
                    and design["components"][driver]["master"].startswith(("sg13g2_nand", "sg13g2_nor", "sg13g2_a2")):
                new_net = net
                break
            if kind == "repair" and re.match(r"rebuffer\d+$", driver) and layout.loads.get(net):
                new_net = net
                break
        if new_net is None:
            refuse(f"no net driven by a {'gate of the design' if kind == 'logic' else 'repair buffer'} in {source}")
    rewrite(source, target, lambda name: False, lambda name: False, {(gate, pin): new_net})
    print(f"spare_break: {gate}/{pin} " + (f"moved to net {new_net}" if new_net else "left unconnected")
          + f" in {target}")


if __name__ == "__main__":
    main()

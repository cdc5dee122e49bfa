# ============================================================================
# eco_route_break.py: faulty copies of DEF files for make eco-route-broken
# ============================================================================
# Usage: eco_route_break.py MODE IN.def OUT.def [ARGS]
#   untouched  PLAN.json      moves the first horizontal Metal5 wire of a net that the
#                             plan does not touch up by 0.42 um, one track
#   pins       PLAN.json      takes the last pin off the first net of the
#                             plan that has three or more
#   short      CHECKS.txt PLAN.json
#                             gives the first touched net of the plan a copy
#                             of a Metal3 wire of an untouched net that lies
#                             in the first area of the checks: a short
#   shut       INST PIN LEF...
#                             covers the pin with a Metal2 patch of the
#                             first net of the DEF that has wiring, so that
#                             no via can reach the pin
#   macro      PLAN.json LEF...
#                             gives the first touched net of the plan a
#                             Metal4 wire across the first macro of the DEF
#                             (LEF class BLOCK), from 1 um inside its lower
#                             edge to 1 um inside its upper edge
#   open       PLAN.json LEF...
#                             takes the anchor vias off the first net of the
#                             plan that gained a branch and that they cut
#                             in two, so that its old wiring no longer
#                             reaches its anchor pin
# Writes OUT.def; every other line is copied as it is.

from copy import copy as shallow_copy
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from eco_def import Def, Geometry, parse_wire, read_lef, transform  # noqa: E402
from metal_patch import pieces  # noqa: E402

NAME = "eco-route-break"


def fail(message):
    print(f"{NAME}: FAIL: {message}")
    sys.exit(1)


def write(lines, path):
    open(path, "w").write("\n".join(lines))


def main(argv):
    if len(argv) < 4:
        fail("usage: eco_route_break.py MODE IN.def OUT.def [ARGS]")
    mode, source, target = argv[1], argv[2], argv[3]
    design = Def(source)
    lines = list(design.lines)
    if mode == "untouched":
        plan = json.load(open(argv[4]))
        for name in design.net_order:
            if name in plan["nets"]:
                continue
            for index in design.nets[name].wire_lines:
                wire, match = parse_wire(lines[index])
                if wire.layer == "Metal5" and wire.kind == "segment" and wire.points[0][1] == wire.points[1][1]:
                    y = int(match.group("y"))
                    lines[index] = lines[index].replace(f"( {match.group('x')} {y} )",
                                                        f"( {match.group('x')} {y + 420} )", 1)
                    print(f"{NAME}: net {name}: {lines[index].strip()}")
                    write(lines, target)
                    return
        fail("no Metal5 wire on an untouched net")
    if mode == "pins":
        plan = json.load(open(argv[4]))
        for name in sorted(plan["nets"]):
            net = design.nets.get(name)
            if net and len(net.connections) >= 3:
                inst, pin = net.connections[-1]
                item = f" ( {inst} {pin} )"
                for index in range(net.first, net.last + 1):
                    if item in lines[index]:
                        lines[index] = lines[index].replace(item, "", 1)
                        print(f"{NAME}: net {name}: {inst}/{pin} taken off")
                        write(lines, target)
                        return
        fail("no touched net with three pins")
    if mode == "short":
        area = None
        for line in open(argv[4]):
            if line.startswith("area "):
                area = [int(v) for v in line.split()[2:6]]
                break
        if area is None:
            fail(f"no area in {argv[4]}")
        plan = json.load(open(argv[5]))
        victim = design.nets[sorted(plan["nets"])[0]]
        for name in design.net_order:
            if name in plan["nets"]:
                continue
            for index in design.nets[name].wire_lines:
                wire, _ = parse_wire(lines[index])
                (x0, y0) = wire.points[0]
                if (wire.layer == "Metal3" and wire.kind == "segment"
                        and area[0] + 3000 < x0 < area[2] - 3000 and area[1] + 3000 < y0 < area[3] - 3000):
                    copy = re.sub(r"^(\s+)(\+ ROUTED|NEW) ", r"\1NEW ", lines[index]).rstrip(" ;")
                    last = victim.last
                    lines[last] = lines[last].rstrip(" ;")
                    lines.insert(last + 1, copy + " ;")
                    print(f"{NAME}: net {victim.name} gets {name}'s wire {copy.strip()}")
                    write(lines, target)
                    return
        fail("no Metal3 wire of an untouched net in the area")
    if mode == "shut":
        inst, pin = argv[4], argv[5]
        tech = read_lef(argv[6:])
        shapes = Geometry(tech, design).pin_shapes(inst, pin)
        x0 = min(r[0] for _, r in shapes)
        y0 = min(r[1] for _, r in shapes)
        x1 = max(r[2] for _, r in shapes)
        y1 = max(r[3] for _, r in shapes)
        cx, cy = (x0 + x1) // 2 // 5 * 5, (y0 + y1) // 2 // 5 * 5
        for name in design.net_order:
            net = design.nets[name]
            if net.wire_lines and "CLOCK" not in net.attributes:
                last = net.last
                lines[last] = lines[last].rstrip(" ;")
                patch = (f"      NEW Metal2 ( {cx} {cy} ) RECT ( {x0 - cx - 300} {y0 - cy - 300} "
                         f"{x1 - cx + 300} {y1 - cy + 300} ) ;")
                lines.insert(last + 1, patch)
                print(f"{NAME}: net {name} gets a Metal2 patch over {inst}/{pin}: {patch.strip()}")
                write(lines, target)
                return
        fail("no net with wiring")
    if mode == "macro":
        plan = json.load(open(argv[4]))
        tech = read_lef(argv[5:])
        victim = design.nets[sorted(plan["nets"])[0]]
        for inst, (master, origin, orient) in design.components.items():
            macro = tech.macros.get(master)
            if macro is None or not macro.cls.startswith("BLOCK"):
                continue
            box = transform((0, 0, macro.size[0], macro.size[1]), origin, orient, macro.size)
            x = (box[0] + box[2]) // 2 // 480 * 480
            wire = f"      NEW Metal4 ( {x} {box[1] + 1000} ) ( * {box[3] - 1000} ) ;"
            last = victim.last
            lines[last] = lines[last].rstrip(" ;")
            lines.insert(last + 1, wire)
            print(f"{NAME}: net {victim.name} gets a Metal4 wire across macro {inst}: {wire.strip()}")
            write(lines, target)
            return
        fail("no macro in the DEF")
    if mode == "open":
        plan = json.load(open(argv[4]))
        geometry = Geometry(read_lef(argv[5:]), design)
        for name, entry in sorted(plan["nets"].items()):
            if not entry.get("anchor_vias"):
                continue
            net = design.nets[name]
            bodies = {via[3] for via in entry["anchor_vias"]}
            removed = []
            for index in net.wire_lines:
                text = lines[index].strip().rstrip(";").strip()
                for opener in ("+ ROUTED ", "NEW "):
                    if text.startswith(opener) and text[len(opener):] in bodies:
                        removed.append(index)
            if len(removed) != len(bodies) or net.wire_lines[0] in removed:
                continue
            cut = shallow_copy(net)
            cut.wire_lines = [index for index in net.wire_lines if index not in removed]
            groups, _ = pieces(geometry, design, cut)
            if len(groups) < 2:
                continue
            for index in sorted(removed, reverse=True):
                print(f"{NAME}: net {name}: {lines[index].strip()} taken off")
                del lines[index]
            last = net.last - len(removed)
            if not lines[last].rstrip().endswith(";"):
                lines[last] = lines[last].rstrip() + " ;"
            write(lines, target)
            return
        fail("no net of the plan that gained a branch is cut in two without its anchor vias")
    fail(f"unknown mode {mode}")


if __name__ == "__main__":
    main(sys.argv)

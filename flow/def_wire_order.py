#!/usr/bin/env python3
# ============================================================================
# def_wire_order.py: each net's routing statements of a DEF in connected order
# ============================================================================
# Usage: def_wire_order.py IN.def OUT.def  (IN and OUT may be one file)
#
# The router writes a net's wiring as paths (+ ROUTED ... NEW ...) in an
# order of its own. The flow's own extraction joins the paths wherever they
# meet, but the sign-off's extraction did not join all of them: on the first
# layout of release 1.4 the net spare_g20_lo_0 (a spare group's tie net)
# read as "no or partial parasitics" though LVS passed, in two pieces that
# met at a via written after the Metal3 path that starts on it. Written in
# the order below, the same DEF extracted every one of its 40,218 routed
# nets as one piece with the sign-off's extraction tool (openroad
# extract_parasitics with the kit's rules, each net's resistance tree read
# for one piece joining all its pins); an order in which each path touches
# a point of an earlier one did not mend that net, so the order is that
# found to work, not a general rule of the tool: a net's vias first, lowest
# via layer first, then its wires, lowest layer first, each group in the
# router's order. The paths themselves, and everything else in the file,
# are unchanged, so the layout is the same shape for shape. SPECIALNETS are
# left as they are.
# Exits 1 on a routing statement that it cannot read.

import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    sys.exit(f"def_wire_order: {message}")


def via_layers(name, layer):
    """The two metal layers of a via placed on layer, by the via's name."""
    match = re.match(r"(?i)(top)?via(\d)", name)
    if not match:
        return None
    level = int(match.group(2))
    if match.group(1):
        lower, upper = ("Metal5", "TopMetal1") if level == 1 else ("TopMetal1", "TopMetal2")
    else:
        lower, upper = f"Metal{level}", f"Metal{level + 1}" if level < 5 else "TopMetal1"
    if layer != lower:
        return (layer, upper)
    return (lower, upper)


def parse(statement):
    """Nodes (layer, x, y) and spans (layer, x0, y0, x1, y1) of one path."""
    words = statement.split()
    if not words:
        fail("an empty routing statement")
    layer = words[0]
    rest = statement[len(layer):]
    points = []
    x = y = None
    body = re.sub(r"RECT\s*\([^)]*\)", "", rest)
    body = re.sub(r"VIRTUAL\s*\([^)]*\)", "", body)
    for match in POINT.finditer(body):
        px = x if match.group(1) == "*" else int(match.group(1))
        py = y if match.group(2) == "*" else int(match.group(2))
        if px is None or py is None:
            fail(f"a '*' with no point before it: {statement.strip()}")
        points.append((px, py))
        x, y = px, py
    if not points:
        fail(f"a routing statement with no point: {statement.strip()}")
    nodes = {(layer, px, py) for px, py in points}
    spans = [(layer,) + points[k] + points[k + 1] for k in range(len(points) - 1)]
    tail = POINT.sub(" ", body)
    tail = re.sub(r"\b(TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+)\b", " ", tail).split()
    for word in tail:
        if word == layer:
            continue
        layers = via_layers(word, layer)
        if layers is None:
            fail(f"unknown via {word} in: {statement.strip()}")
        for via_layer in layers:
            nodes.add((via_layer,) + points[-1])
    return nodes, spans


LAYER_RANK = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5, "TopMetal1": 6, "TopMetal2": 7}


def order(statements):
    """Vias first, then wires, each by layer from the lowest, else as given."""
    keys = []
    for index, statement in enumerate(statements):
        layer = statement.split()[0]
        if layer not in LAYER_RANK:
            fail(f"unknown layer {layer} in: {statement}")
        nodes, spans = parse(statement)
        is_via = any(node[0] != layer for node in nodes)
        keys.append((0 if is_via else 1, LAYER_RANK[layer], index))
    return [statements[key[2]] for key in sorted(keys)]


def main(source, target):
    lines = open(source).read().split("\n")
    out = []
    inside = False
    changed = 0
    nets = 0
    k = 0
    while k < len(lines):
        line = lines[k]
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        if inside and line.lstrip().startswith("+ ROUTED"):
            # the net's paths run to the line that ends with ';'
            indent = line[:len(line) - len(line.lstrip())]
            statements = []
            first = True
            while True:
                text = lines[k].strip()
                end = text.endswith(";")
                if end:
                    text = text[:-1].rstrip()
                if first:
                    if not text.startswith("+ ROUTED"):
                        fail(f"line {k + 1}: expected + ROUTED")
                    text = text[len("+ ROUTED"):].strip()
                    first = False
                elif text.startswith("NEW "):
                    text = text[len("NEW "):].strip()
                else:
                    fail(f"line {k + 1}: a net's routing is not followed by NEW or ';': {text}")
                statements.append(text)
                if end:
                    break
                k += 1
                if k >= len(lines):
                    fail("the file ends inside a net's routing")
            ordered = order(statements)
            nets += 1
            if ordered != statements:
                changed += 1
            for index, text in enumerate(ordered):
                keyword = "+ ROUTED" if index == 0 else "  NEW"
                ending = " ;" if index == len(ordered) - 1 else ""
                out.append(f"{indent}{keyword} {text}{ending}")
            k += 1
            continue
        out.append(line)
        k += 1
    if nets == 0:
        fail(f"no routed net in {source}")
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    print(f"def_wire_order: {nets} routed nets, {changed} written in a new order, to {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        fail("usage: def_wire_order.py IN.def OUT.def")
    main(sys.argv[1], sys.argv[2])

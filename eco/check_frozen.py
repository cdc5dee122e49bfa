# ============================================================================
# check_frozen.py: macros and supply wiring of the ECO against the base
# ============================================================================
# The ECO revision keeps the base's macros and power grid. The sign-off's
# frozen check compares the clock tree, outline, logic, pins, pin order and
# the layers that carry only the grid (TopVia1, TopMetal1). This script
# compares what that check does not express, between the base's and the
# ECO's final DEF:
#   - every macro (a component whose master is a CLASS BLOCK macro of the
#     given LEF files): master, placement status, origin and orientation;
#   - the special wiring of every supply net on every layer (Metal1 rails,
#     via stacks, Metal5 and TopMetal1 straps): each wire and via, with its
#     layer, width, shape and points, and the net's connection list;
#   - the definitions of the vias that the special wiring uses.
# Usage: check_frozen.py BASE.def ECO.def MACRO.lef [MACRO.lef ...]
# Prints "eco-frozen: ..." lines; exits 1 on any difference or on a file or
# section that can't be read.

import collections
import re
import sys

NAME = "eco-frozen"


def fail(message):
    print(f"{NAME}: FAIL: {message}")
    sys.exit(1)


def block_masters(lef_paths):
    """Names of the CLASS BLOCK macros in the LEF files."""
    masters = set()
    for path in lef_paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"can't read {path}: {error}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*CLASS\s+BLOCK\b", match.group(2), re.M):
                masters.add(match.group(1))
    if not masters:
        fail(f"no CLASS BLOCK macro in {' '.join(lef_paths)}")
    return masters


def section(lines, name, path):
    """The statements between 'NAME n ;' and 'END NAME', joined at ';'."""
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name}\s+\d+\s*;", line):
            start = index + 1
        elif start is not None and line.startswith(f"END {name}"):
            text = " ".join(lines[start:index])
            return [" ".join(part.split()) for part in text.split(";") if part.strip()]
    fail(f"no {name} section in {path}")


def read_def(path, masters):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")

    # Macros: - NAME MASTER + STATUS ( X Y ) ORIENT
    macros = {}
    for statement in section(lines, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            fail(f"unparsed component in {path}: {statement[:80]}")
        if words[2] not in masters:
            continue
        match = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match is None:
            fail(f"macro {words[1]} in {path} has no placement")
        macros[words[1]] = (words[2],) + match.groups()

    # Special wiring: per net, its connection list and each routed element
    wiring = {}
    for statement in section(lines, "SPECIALNETS", path):
        if not statement.startswith("- "):
            fail(f"unparsed special net in {path}: {statement[:80]}")
        head, _, routes = statement.partition(" + ROUTED ")
        net = head.split()[1]
        connections = head.split(" + ")[0]
        elements = collections.Counter()
        if routes:
            # properties after the last element (+ USE, + SOURCE ...) belong to the net
            for element in re.split(r" NEW ", routes):
                elements[element.split(" + USE ")[0].strip()] += 1
        uses = re.findall(r"\+ USE (\S+)", statement)
        wiring[net] = (connections, tuple(uses), elements)

    # Via definitions: - NAME ... ;
    vias = {}
    for statement in section(lines, "VIAS", path):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            fail(f"unparsed via in {path}: {statement[:80]}")
        vias[words[1]] = statement
    return macros, wiring, vias


def layer_counts(elements):
    counts = collections.Counter()
    for element, number in elements.items():
        counts[element.split()[0]] += number
    return ", ".join(f"{layer} {counts[layer]}" for layer in sorted(counts))


def main():
    if len(sys.argv) < 4:
        fail("usage: check_frozen.py BASE.def ECO.def MACRO.lef [MACRO.lef ...]")
    base_path, eco_path = sys.argv[1:3]
    masters = block_masters(sys.argv[3:])
    base_macros, base_wiring, base_vias = read_def(base_path, masters)
    eco_macros, eco_wiring, eco_vias = read_def(eco_path, masters)
    faults = []

    # Macros
    if not base_macros:
        fail(f"no macro of {', '.join(sorted(masters))} in {base_path}")
    for name in sorted(set(base_macros) | set(eco_macros)):
        base = base_macros.get(name)
        eco = eco_macros.get(name)
        if base != eco:
            faults.append(f"macro {name}: base {base}, ECO {eco}")
    print(f"{NAME}: macros: {len(base_macros)} in the base, {len(eco_macros)} in the ECO; "
          f"master, status, origin and orientation compared")

    # Special wiring
    if not base_wiring:
        fail(f"no special net in {base_path}")
    used_vias = set()
    for name in sorted(set(base_wiring) | set(eco_wiring)):
        if name not in base_wiring or name not in eco_wiring:
            faults.append(f"supply net {name} is only in the {'ECO' if name in eco_wiring else 'base'}")
            continue
        base_connections, base_uses, base_elements = base_wiring[name]
        eco_connections, eco_uses, eco_elements = eco_wiring[name]
        if not base_elements:
            fail(f"supply net {name} has no special wiring in {base_path}")
        if base_connections != eco_connections or base_uses != eco_uses:
            faults.append(f"supply net {name}: connections or use differ")
        for element, number in (base_elements - eco_elements).items():
            faults.append(f"supply net {name}: only in the base ({number}x): {element}")
        for element, number in (eco_elements - base_elements).items():
            faults.append(f"supply net {name}: only in the ECO ({number}x): {element}")
        for element in base_elements:
            used_vias.update(word for word in element.split() if word in base_vias)
        print(f"{NAME}: supply net {name}: {sum(base_elements.values())} wires and vias in the base "
              f"({layer_counts(base_elements)}), {sum(eco_elements.values())} in the ECO")

    # Via definitions of the special wiring
    for via in sorted(used_vias):
        if base_vias.get(via) != eco_vias.get(via):
            faults.append(f"via {via}: definition differs")
    print(f"{NAME}: {len(used_vias)} via definitions of the supply wiring compared")

    for fault in faults[:20]:
        print(f"{NAME}: differs: {fault}")
    if faults:
        fail(f"{len(faults)} differences between {base_path} and {eco_path}")
    print(f"{NAME}: PASS: macros and supply wiring of {eco_path} equal those of {base_path}")


main()

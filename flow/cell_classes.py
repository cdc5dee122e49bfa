# ============================================================================
# cell_classes.py: placed cells of a final DEF by origin
# ============================================================================
# Usage: cell_classes.py FINAL.def SYNTH.v
# A cell whose name is an instance of the synthesized netlist is logic from
# synthesis; the others are named by the step that made them. The spare
# cells (flow/spares.py, spare_g<NN>_<type>_<k>) are a class of their own,
# with their flip-flops and tie cells counted apart. Exits 1 if a cell fits
# no class. flow/hold_cells.tcl gives the paths of the hold cells.

import collections
import re
import sys

# Cells made after synthesis, by name
CLASSES = [
    ("hold delay cells", r"hold\d+$"),
    ("repair buffers and inverters", r"(rebuffer|load_slew|fanout|max_cap|max_length|split|wire|clone|remap)\d+$"),
    ("scan-enable tree buffers", r"scan_enable_tree_\d+_\d+$"),
    ("clock tree buffers", r"(clkbuf|clkload|cts|clock_eco)_.*|aclk_delay.*"),
    ("macro clock taps", r"macro_clock_tap_.*"),
    ("clock gate enable buffers", r"gate_enable\d+$"),
    ("port buffers", r"(input|output)\d+$"),
    ("tie cells", r"tie_(hi|lo)_\d+$"),
    ("antenna diodes", r"ANTENNA_.*"),
    ("spare cells", r"spare_g\d+_[a-z0-9]+_\d+$"),
]
ORDER = ["logic from synthesis", "  of which scan flip-flops", "  of which clock gates"] + \
    [name for name, _ in CLASSES] + ["  of which spare flip-flops", "  of which spare tie cells"]


def fail(message):
    sys.exit(f"cell_classes: {message}")


def read_components(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return cells
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            cells[words[1].replace("\\", "")] = words[2]
    fail(f"no COMPONENTS section in {path}")


def synth_instances(path):
    names = set()
    pattern = re.compile(r"^\s*\w+\s+(\\\S+|[\w$]+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match:
            names.add(match.group(1).lstrip("\\"))
    if not names:
        fail(f"no instance in {path}")
    return names


def classify(name, master, synthesized):
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fill cells"
    if name in synthesized:
        return "logic from synthesis"
    for label, pattern in CLASSES:
        if re.match(pattern, name):
            return label
    return None


def main():
    if len(sys.argv) != 3:
        fail("usage: cell_classes.py FINAL.def SYNTH.v")
    cells = read_components(sys.argv[1])
    synthesized = synth_instances(sys.argv[2])
    counts = collections.Counter()
    steps = collections.Counter()
    unknown = []
    for name, master in cells.items():
        if master.startswith("RM_IHPSG13"):
            continue
        label = classify(name, master, synthesized)
        if label is None:
            unknown.append(f"{name} ({master})")
            continue
        counts[label] += 1
        if label == "logic from synthesis" and master.startswith("sg13g2_sdf"):
            counts["  of which scan flip-flops"] += 1
        elif label == "logic from synthesis" and master.startswith("sg13g2_slgcp"):
            counts["  of which clock gates"] += 1
        elif label == "repair buffers and inverters":
            steps["  " + re.sub(r"\d+$", "", name)] += 1
        elif label == "spare cells" and master.startswith("sg13g2_dfrbpq"):
            counts["  of which spare flip-flops"] += 1
        elif label == "spare cells" and master.startswith("sg13g2_tie"):
            counts["  of which spare tie cells"] += 1
    if unknown:
        fail(f"{len(unknown)} cells fit no class, first: {', '.join(unknown[:5])}")

    placed = sum(counts[label] for label in ORDER if not label.startswith(" "))
    macros = sum(1 for master in cells.values() if master.startswith("RM_IHPSG13"))
    print(f"{'class':<40} {'cells':>8}")
    for label in ORDER:
        print(f"{label:<40} {counts[label]:>8}")
        if label == "repair buffers and inverters":
            for step, number in steps.most_common():
                print(f"{step:<40} {number:>8}")
    print(f"{'placed cells, fill apart':<40} {placed:>8}")
    print(f"{'fill cells':<40} {counts['fill cells']:>8}")
    print(f"{'tap cells':<40} {0:>8}")
    print(f"{'macros':<40} {macros:>8}")


main()

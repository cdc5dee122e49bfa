# ============================================================================
# spare_cells.py: a scratch copy of a routed DEF with gates in place of fill
# ============================================================================
# For the test of the metal-only ECO stage only (make eco-route-test): the
# routed base of release run r13 has no spare cells, so a copy of its DEF
# gets a few gates, each in place of one fill cell, with fill cells of the
# kit in the sites that the gate leaves free. The gates get no connection;
# the test's first patch ties their inputs. Every other line of the DEF is
# copied as it is.
# Usage: spare_cells.py IN.def CELLS.json OUT.def CELL.lef
# CELLS.json: {"cells": [{"replace": FILL_INSTANCE, "name": NAME,
#                         "master": CELL}, ...]}

import json
import re
import sys

NAME = "spare-cells"
SITE_FILL = [("sg13g2_fill_8", 8), ("sg13g2_fill_4", 4), ("sg13g2_fill_2", 2), ("sg13g2_fill_1", 1)]


def fail(message):
    print(f"{NAME}: FAIL: {message}")
    sys.exit(1)


def widths(lef_path):
    """Cell widths in database units (1000 a micron)."""
    sizes = {}
    macro = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[macro] = int(round(float(words[1]) * 1000))
    return sizes


def main(argv):
    if len(argv) != 5:
        fail("usage: spare_cells.py IN.def CELLS.json OUT.def CELL.lef")
    lines = open(argv[1]).read().split("\n")
    cells = json.load(open(argv[2]))["cells"]
    sizes = widths(argv[4])
    site = sizes.get("sg13g2_fill_1")
    if not site:
        fail(f"no sg13g2_fill_1 in {argv[4]}")
    wanted = {cell["replace"]: cell for cell in cells}
    found = set()
    out = []
    added = 0
    for line in lines:
        match = re.match(r"^(\s+- )(\S+) (\S+)( .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)$", line)
        if match and match.group(2) in wanted:
            cell = wanted[match.group(2)]
            fill = match.group(3)
            if not fill.startswith("sg13g2_fill_"):
                fail(f"{match.group(2)} is a {fill}, not a fill cell")
            if cell["master"] not in sizes:
                fail(f"no cell {cell['master']} in {argv[4]}")
            free = sizes[fill] - sizes[cell["master"]]
            if free < 0:
                fail(f"{cell['master']} is wider than {fill}")
            x = int(match.group(5))
            y = match.group(6)
            out.append(f"{match.group(1)}{cell['name']} {cell['master']}{match.group(4)}{x} {y}{match.group(7)}")
            x += sizes[cell["master"]]
            sites = free // site
            part = 0
            for master, count in SITE_FILL:
                while sites >= count:
                    out.append(f"{match.group(1)}{match.group(2)}_spare{part} {master}{match.group(4)}{x} {y}{match.group(7)}")
                    x += count * site
                    sites -= count
                    part += 1
                    added += 1
            found.add(match.group(2))
            continue
        out.append(line)
    missing = set(wanted) - found
    if missing:
        fail(f"no placed fill cell {', '.join(sorted(missing))} in {argv[1]}")
    for index, line in enumerate(out):
        match = re.match(r"^COMPONENTS (\d+) ;$", line)
        if match:
            out[index] = f"COMPONENTS {int(match.group(1)) + added} ;"
            break
    else:
        fail(f"no COMPONENTS line in {argv[1]}")
    open(argv[3], "w").write("\n".join(out))
    print(f"{NAME}: {len(found)} fill cells replaced by {', '.join(c['name'] for c in cells)}; {added} fill cells added")


if __name__ == "__main__":
    main(sys.argv)

# ============================================================================
# frozen_break.py: copies of a final DEF with one macro or one strap changed
# ============================================================================
# Bad inputs for the ECO's frozen macro and grid comparison
# (eco/check_frozen.py), which must fail on each:
#   macro: the first macro of the given master moved east by one site (the
#          step of the DEF's first row);
#   strap: the first Metal5 strap of the first supply net shortened by 1 um
#          at its east or north end.
# Usage: frozen_break.py SOURCE.def TARGET.def macro MASTER | strap

import re
import sys


def fail(message):
    sys.exit(f"frozen_break: {message}")


def move_macro(text, master):
    row = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) \d+", text, re.M)
    if row is None:
        fail("no ROW with a STEP in the DEF")
    step = int(row.group(1))
    pattern = re.compile(r"^(\s*- \S+ " + re.escape(master) + r" \+ FIXED \( )(-?\d+)( -?\d+ \))", re.M)
    match = pattern.search(text)
    if match is None:
        fail(f"no fixed component of {master}")
    moved = int(match.group(2)) + step
    print(f"frozen_break: {match.group(0).split()[1]} moved by {step} DBU in x")
    return text[:match.start(2)] + str(moved) + text[match.end(2):]


def shorten_strap(text):
    start = text.index("\nSPECIALNETS ")
    pattern = re.compile(r"Metal5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    match = pattern.search(text, start)
    if match is None:
        fail("no Metal5 strap in the special wiring")
    x1, y1, x2, y2 = (int(value) for value in match.group(2, 3, 4, 5))
    if y1 == y2:
        x2 -= 1000
    else:
        y2 -= 1000
    shortened = f"Metal5 {match.group(1)} + SHAPE STRIPE ( {x1} {y1} ) ( {x2} {y2} )"
    print(f"frozen_break: strap {match.group(0)} -> {shortened}")
    return text[:match.start()] + shortened + text[match.end():]


def main():
    if len(sys.argv) < 4:
        fail("usage: frozen_break.py SOURCE.def TARGET.def macro MASTER | strap")
    source, target, kind = sys.argv[1:4]
    text = open(source).read()
    if kind == "macro" and len(sys.argv) == 5:
        text = move_macro(text, sys.argv[4])
    elif kind == "strap":
        text = shorten_strap(text)
    else:
        fail(f"unknown change {kind}")
    with open(target, "w") as handle:
        handle.write(text)


main()

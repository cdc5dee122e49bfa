# ============================================================================
# recover.py: hold delay cells to remove, and the recovery stage's report
# ============================================================================
# Usage: recover.py choose MARGIN MACRO_MARGIN PORT_MARGIN TABLE...
#        recover.py report REMOVED BEFORE_TABLES... -- AFTER_TABLES...
# The tables are flow/hold_cells.tcl's, one for each corner of each mode.
#
# choose: prints the hold delay cells whose paths keep MARGIN (ns) of hold
# slack, MACRO_MARGIN where they end at a macro or PORT_MARGIN where they
# start at an input port (the larger where both hold), without the path's hold
# delay cells at every corner in both modes, one name a line, and a count on
# standard error. These are the repair's own aims (flow/config.mk).
#
# report: cells examined, removed, added after the removal and left, and the
# worst hold and setup slack of each corner and mode before and after.
# Exits 1 if a table can't be read, a removed cell is still there, or the
# layout after the stage misses hold or setup at any corner in either mode.

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_cells  # noqa: E402


def fail(message):
    sys.exit(f"recover: FAIL: {message}")


def tables_of(paths):
    try:
        return hold_cells.read_tables(paths)
    except hold_cells.TableError as error:
        fail(error)


def choose(arguments):
    if len(arguments) < 4:
        fail("usage: recover.py choose MARGIN MACRO_MARGIN PORT_MARGIN TABLE...")
    try:
        margin, macro_margin, port_margin = (float(value) for value in arguments[:3])
    except ValueError:
        fail(f"margins {' '.join(arguments[:3])} are not all numbers")
    tables = tables_of(arguments[3:])
    cells = hold_cells.surplus_cells(tables, margin, macro_margin, port_margin)
    for cell in cells:
        print(cell)
    examined = len(tables[hold_cells.SCENES[0]].paths)
    sys.stderr.write(f"recover: {len(cells)} of {examined} hold delay cells keep {margin:.3f} ns ({macro_margin:.3f} ns "
                     f"at the macros' pins, {port_margin:.3f} ns from the input ports) without them at every corner in both modes\n")


def report(arguments):
    if len(arguments) < 3 or "--" not in arguments:
        fail("usage: recover.py report REMOVED BEFORE_TABLES... -- AFTER_TABLES...")
    split = arguments.index("--")
    try:
        removed = open(arguments[0]).read().split()
    except OSError as error:
        fail(f"can't read {arguments[0]}: {error.strerror}")
    before = tables_of(arguments[1:split])
    after = tables_of(arguments[split + 1:])
    first = hold_cells.SCENES[0]
    cells_before = set(before[first].paths)
    cells_after = set(after[first].paths)
    unknown = [cell for cell in removed if cell not in cells_before]
    if unknown:
        fail(f"{len(unknown)} cells to remove were not there before, first {unknown[0]}")
    left = [cell for cell in removed if cell in cells_after]
    if left:
        fail(f"{len(left)} removed cells are still there, first {left[0]}")
    added = cells_after - cells_before
    surplus_before = len(hold_cells.surplus_cells(before))
    surplus_after = len(hold_cells.surplus_cells(after))
    print(f"{'hold delay cells examined':<44} {len(cells_before):>6}")
    print(f"{'  surplus (meet hold without them everywhere)':<44} {surplus_before:>6}")
    print(f"{'removed':<44} {len(removed):>6}")
    print(f"{'added by the hold repair after the removal':<44} {len(added):>6}")
    print(f"{'hold delay cells after':<44} {len(cells_after):>6}")
    print(f"{'  surplus':<44} {surplus_after:>6}")
    print()
    print(f"{'mode_corner':<14} {'hold before':>12} {'hold after':>11} {'setup before':>13} {'setup after':>12}  ns")
    misses = []
    for scene in hold_cells.SCENES:
        old, new = before[scene], after[scene]
        print(f"{scene:<14} {old.worst_hold:>12.3f} {new.worst_hold:>11.3f} {old.worst_setup:>13.3f} "
              f"{new.worst_setup:>12.3f}")
        if new.worst_hold < 0.0:
            misses.append(f"hold {new.worst_hold:.3f} ns at {scene}")
        if new.worst_setup < 0.0:
            misses.append(f"setup {new.worst_setup:.3f} ns at {scene}")
    if misses:
        fail("the recovered layout misses " + ", ".join(misses))
    print("recover: PASS: hold and setup met at every corner in both modes")


def main():
    commands = {"choose": choose, "report": report}
    if len(sys.argv) < 2 or sys.argv[1] not in commands:
        fail("usage: recover.py choose|report ...")
    commands[sys.argv[1]](sys.argv[2:])


main()

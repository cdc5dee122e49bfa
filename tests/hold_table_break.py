# ============================================================================
# hold_table_break.py: faulty copies of the hold tables of flow/hold_cells.tcl
# ============================================================================
# Bad inputs for flow/hold_cells.py and flow/recover.py, which must fail on
# each:
#   cut:  the table cut short: its last two lines (one cell and the end
#         line) left out;
#   miss: the table's worst hold slack set to -0.010 ns, a hold miss.
# Usage: hold_table_break.py SOURCE.tsv TARGET.tsv cut|miss

import re
import sys


def fail(message):
    sys.exit(f"hold_table_break: {message}")


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("cut", "miss"):
        fail("usage: hold_table_break.py SOURCE.tsv TARGET.tsv cut|miss")
    lines = open(sys.argv[1]).read().splitlines()
    if len(lines) < 4 or not lines[0].startswith("# scene "):
        fail(f"{sys.argv[1]} is no hold table with a cell in it")
    if sys.argv[3] == "cut":
        lines = lines[:-2]
    else:
        header, count = re.subn(r"worst_hold_ns -?[\d.]+", "worst_hold_ns -0.0100", lines[0])
        if count != 1:
            fail(f"no worst hold slack in the header of {sys.argv[1]}")
        lines[0] = header
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")
    print(f"hold_table_break: {sys.argv[2]}: {sys.argv[3]}")


main()

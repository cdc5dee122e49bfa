# ============================================================================
# hold_table_break.py: faulty copies of the hold tables of flow/hold_cells.tcl
# ============================================================================
# Bad input for flow/hold_cells.py, which must fail on it:
#   cut:  the table cut short: its last two lines (one cell and the end
#         line) left out.
# Usage: hold_table_break.py SOURCE.tsv TARGET.tsv cut

import sys


def fail(message):
    sys.exit(f"hold_table_break: {message}")


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("cut",):
        fail("usage: hold_table_break.py SOURCE.tsv TARGET.tsv cut")
    lines = open(sys.argv[1]).read().splitlines()
    if len(lines) < 4 or not lines[0].startswith("# scene "):
        fail(f"{sys.argv[1]} is no hold table with a cell in it")
    lines = lines[:-2]
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")
    print(f"hold_table_break: {sys.argv[2]}: {sys.argv[3]}")


main()

# ============================================================================
# gds_break.py: a copy of a GDS with a second top cell
# ============================================================================
# Usage: gds_break.py IN OUT NAME
#
# Writes IN to OUT with a second top cell NAME, holding one outline box, as a
# stray cell left in a stream would be. The hand-off reader must fail on it.

import sys

import klayout.db as kdb


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: gds_break.py IN OUT NAME")
    source, target, name = sys.argv[1:]
    layout = kdb.Layout()
    layout.read(source)
    stray = layout.create_cell(name)
    outline = layout.layer(189, 4)
    stray.shapes(outline).insert(kdb.Box(0, 0, 1000, 1000))
    layout.write(target)
    print("gds_break.py: %s with a second top cell %s written to %s" % (source, name, target))


if __name__ == "__main__":
    main()

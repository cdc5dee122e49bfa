# ============================================================================
# read_gds.py: a revision's hand-off GDS, read in KLayout as the top level reads it
# ============================================================================
# Usage: read_gds.py REVISION GDS DEF MACRO...
#
# The GDS must hold exactly one top cell, named as the DEF's design, whose
# bounding box is the DEF's die; each macro named on the command line must
# be a cell with geometry, placed as often as the DEF places it; and every
# other master that the DEF places must be a cell of the GDS, placed as
# often. Prints lines 'handoff-read: REVISION: gds: ...' and ends in PASS or
# FAIL; a GDS or DEF that cannot be read fails.

import collections
import re
import sys

import klayout.db as kdb

DESIGN     = re.compile(r"^DESIGN\s+(\S+)\s*;")
UNITS      = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
DIEAREA    = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
COMPONENT  = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class Reader:
    def __init__(self, revision):
        self.revision = revision
        self.faults = 0

    def say(self, text):
        print("handoff-read: %s: gds: %s" % (self.revision, text), flush=True)

    def fault(self, text):
        self.faults += 1
        self.say("mismatch: " + text)

    def faults_of(self, what, items):
        for item in items[:10]:
            self.fault("%s: %s" % (what, item))
        if len(items) > 10:
            self.faults += len(items) - 10
            self.say("mismatch: %s: %d more" % (what, len(items) - 10))

    def finish(self):
        if self.faults == 0:
            self.say("PASS")
            return 0
        self.say("FAIL (%d mismatches)" % self.faults)
        return 1


# ----------------------------------------------------------------------------
# DEF: design name, die in microns and the masters it places
# ----------------------------------------------------------------------------
def read_def(path):
    design = units = die = None
    placed = collections.Counter()
    in_components = False
    with open(path) as lines:
        for line in lines:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                match = COMPONENT.match(line)
                if match:
                    placed[match.group(2)] += 1
                continue
            if DESIGN.match(line):
                design = DESIGN.match(line).group(1)
            elif UNITS.match(line):
                units = int(UNITS.match(line).group(1))
            elif DIEAREA.match(line):
                die = [int(value) for value in DIEAREA.match(line).groups()]
            elif line.startswith("COMPONENTS"):
                in_components = True
    if design is None or units is None or die is None or not placed:
        raise ValueError("%s: no DESIGN, UNITS, DIEAREA or COMPONENTS" % path)
    return design, [value / units for value in die], placed


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def placed_in(top):
    placed = collections.Counter()
    for instance in top.each_inst():
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        placed[instance.cell.name] += count
    return placed


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: read_gds.py REVISION GDS DEF MACRO...")
    revision, gds, def_file, macros = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    reader = Reader(revision)
    try:
        design, die, def_placed = read_def(def_file)
        layout = kdb.Layout()
        layout.read(gds)
    except Exception as error:
        reader.fault("cannot run: %s" % error)
        return reader.finish()

    # One top cell, the design, over the die
    tops = layout.top_cells()
    reader.say("%s: %d cells, %d top cell(s): %s" % (gds, layout.cells(), len(tops),
                                                       ", ".join(cell.name for cell in tops)))
    if len(tops) != 1:
        reader.fault("%d top cells, not one" % len(tops))
    top = layout.cell(design)
    if top is None:
        reader.fault("no cell %s" % design)
        return reader.finish()
    if len(tops) == 1 and tops[0].name != design:
        reader.fault("top cell %s, not %s" % (tops[0].name, design))
    box = top.dbbox()
    die_box = kdb.DBox(*die)
    reader.say("%s bounding box (%.3f %.3f) (%.3f %.3f) um, DEF die (%.3f %.3f) (%.3f %.3f) um"
               % (design, box.left, box.bottom, box.right, box.top, *die))
    grid = layout.dbu
    if any(abs(a - b) > grid / 2 for a, b in zip((box.left, box.bottom, box.right, box.top),
                                                  (die_box.left, die_box.bottom, die_box.right, die_box.top))):
        reader.fault("bounding box (%.3f %.3f) (%.3f %.3f) is not the die" % (box.left, box.bottom, box.right, box.top))

    # Macros: present, with geometry, placed as often as in the DEF
    gds_placed = placed_in(top)
    for macro in macros:
        cell = layout.cell(macro)
        if cell is None:
            reader.fault("no macro cell %s" % macro)
            continue
        if cell.bbox().empty():
            reader.fault("macro cell %s has no geometry" % macro)
        reader.say("macro %s: %d placed in the GDS, %d in the DEF, bounding box %.3f x %.3f um"
                   % (macro, gds_placed[macro], def_placed[macro], cell.dbbox().width(), cell.dbbox().height()))
        if gds_placed[macro] != def_placed[macro] or def_placed[macro] == 0:
            reader.fault("macro %s placed %d times in the GDS, %d in the DEF"
                         % (macro, gds_placed[macro], def_placed[macro]))

    # Every other master of the DEF, as often
    counts = []
    for master, count in sorted(def_placed.items()):
        cell = layout.cell(master)
        if cell is None:
            counts.append("%s: no cell" % master)
        elif gds_placed[master] != count:
            counts.append("%s: %d placed in the GDS, %d in the DEF" % (master, gds_placed[master], count))
    reader.faults_of("cell", counts)
    reader.say("%d masters, %d instances in the DEF; the GDS places %d of those masters' cells"
               % (len(def_placed), sum(def_placed.values()), sum(gds_placed[m] for m in def_placed)))
    return reader.finish()


if __name__ == "__main__":
    sys.exit(main())

# ============================================================================
# hold_cells.py: hold delay cells by path, over every corner and mode
# ============================================================================
# Usage: hold_cells.py TABLE...
# Reads the tables that flow/hold_cells.tcl writes, one for each corner
# (slow, typ, fast) of each mode (func, shift), and prints the hold delay
# cells grouped by the start and end of the worst hold path through each.
# A cell is surplus if its path meets hold without the path's hold delay cells
# (slack less their delay at least 0) at every corner in both modes.
# Exits 1 if a table is missing, cut short or unreadable, if a corner or
# mode is missing, if the tables disagree on the cells, or if no cell is
# counted.

import collections
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
SCENES = tuple(f"{mode}_{corner}" for mode in MODES for corner in CORNERS)
COLUMNS = ["cell", "slack_ns", "hold_delay_ns", "hold_cells", "skew_ns", "hold_ns",
           "start_class", "end_class", "start", "end"]


class TableError(Exception):
    pass


class Path:
    """Worst hold path through one hold delay cell at one scene"""

    def __init__(self, fields):
        self.cell = fields[0]
        self.timed = fields[1] != "untimed"
        numbers = [float(field) for field in fields[1:6]] if self.timed else [0.0] * 5
        self.slack, self.hold_delay, self.hold_cells, self.skew, self.hold = numbers
        self.start_class, self.end_class, self.start, self.end = fields[6:10]

    @property
    def without(self):
        return self.slack - self.hold_delay


class Table:
    def __init__(self, path):
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise TableError(f"can't read {path}: {error.strerror}")
        if len(lines) < 3 or not lines[0].startswith("# scene ") or lines[-1] != "# end":
            raise TableError(f"{path} is not a whole table (no header or no end line)")
        words = lines[0].split()
        try:
            header = dict(zip(words[1::2], words[2::2]))
            self.scene = header["scene"]
            self.count = int(header["cells"])
            self.worst_hold = float(header["worst_hold_ns"])
            self.worst_setup = float(header["worst_setup_ns"])
        except (IndexError, KeyError, ValueError):
            raise TableError(f"{path}: unreadable header: {lines[0]}")
        if lines[1].split("\t") != COLUMNS:
            raise TableError(f"{path}: unexpected columns: {lines[1]}")
        self.paths = {}
        for number, line in enumerate(lines[2:-1], 3):
            fields = line.split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                path_ = Path(fields)
            except ValueError:
                raise TableError(f"{path}:{number}: unreadable line: {line}")
            self.paths[path_.cell] = path_
        if len(self.paths) != self.count:
            raise TableError(f"{path}: {len(self.paths)} cells in the table, {self.count} in its header")


def read_tables(paths):
    """The tables of all six scenes, by scene; raises TableError"""
    tables = {}
    for path in paths:
        table = Table(path)
        if table.scene not in SCENES:
            raise TableError(f"{path}: unknown scene {table.scene}")
        if table.scene in tables:
            raise TableError(f"{path}: scene {table.scene} given twice")
        tables[table.scene] = table
    missing = [scene for scene in SCENES if scene not in tables]
    if missing:
        raise TableError(f"no table for {', '.join(missing)}")
    cells = set(tables[SCENES[0]].paths)
    for scene in SCENES[1:]:
        if set(tables[scene].paths) != cells:
            raise TableError(f"the tables of {SCENES[0]} and {scene} name different cells")
    return tables


def worst_without(tables, cell):
    """Least slack without the path's hold delay cells over all scenes, and its scene; None if untimed anywhere"""
    paths = [(tables[scene].paths[cell], scene) for scene in SCENES]
    if not all(path.timed for path, _ in paths):
        return None, None
    path, scene = min(paths, key=lambda item: item[0].without)
    return path.without, scene


def surplus_cells(tables, margin=0.0, macro_margin=None, port_margin=None):
    """Cells whose paths keep margin without them at every scene, macro_margin where a path ends at a
    macro, or port_margin where it starts at an input port"""
    surplus = []
    for cell in tables[SCENES[0]].paths:
        value, _ = worst_without(tables, cell)
        paths = [tables[scene].paths[cell] for scene in SCENES]
        aim = margin
        if macro_margin is not None and any(path.end_class.startswith("macro ") for path in paths):
            aim = max(aim, macro_margin)
        if port_margin is not None and any(path.start_class == "input port" for path in paths):
            aim = max(aim, port_margin)
        if value is not None and value >= aim:
            surplus.append(cell)
    return surplus


def report(tables, out):
    fast = tables["func_fast"]
    groups = collections.defaultdict(list)
    for cell, path in fast.paths.items():
        key = (path.start_class, path.end_class) if path.timed else ("no timed path", "")
        groups[key].append(cell)
    out.write(f"{'start':<26} {'end':<26} {'cells':>6} {'skew ns':>9} {'hold ns':>9} {'slack ns':>9} "
              f"{'without':>9} {'surplus':>7}\n")
    surplus = set(surplus_cells(tables))
    total_surplus = 0
    for key, cells in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
        timed = [cell for cell in cells if fast.paths[cell].timed]
        skew = sum(fast.paths[cell].skew for cell in timed) / len(timed) if timed else 0.0
        hold = sum(fast.paths[cell].hold for cell in timed) / len(timed) if timed else 0.0
        slack = min((tables[scene].paths[cell].slack for cell in timed for scene in SCENES), default=0.0)
        withouts = [worst_without(tables, cell)[0] for cell in cells]
        bare = min((value for value in withouts if value is not None), default=0.0)
        count = sum(1 for cell in cells if cell in surplus)
        total_surplus += count
        out.write(f"{key[0]:<26} {key[1]:<26} {len(cells):>6} {skew:>9.3f} {hold:>9.3f} {slack:>9.3f} "
                  f"{bare:>9.3f} {count:>7}\n")
    out.write(f"{'hold delay cells':<53} {len(fast.paths):>6} {total_surplus:>40}\n")
    out.write("skew and hold: the group's means at the fast corner in func mode; slack: the group's worst at\n"
              "any corner and mode; without: the worst slack less the delay of the path's hold delay cells;\n"
              "surplus: cells whose path meets hold without them at every corner (slow, typ, fast) in both\n"
              "modes (func, shift), on one extraction of the layout read with each corner's libraries\n")
    deciding = collections.Counter(worst_without(tables, cell)[1] for cell in fast.paths)
    out.write(f"{'mode_corner':<14} {'worst hold ns':>14} {'worst setup ns':>15} {'cells decided here':>19}\n")
    for scene in SCENES:
        table = tables[scene]
        out.write(f"{scene:<14} {table.worst_hold:>14.3f} {table.worst_setup:>15.3f} {deciding[scene]:>19}\n")
    return total_surplus


def main():
    if len(sys.argv) < 2:
        sys.exit("hold_cells: usage: hold_cells.py TABLE...")
    try:
        tables = read_tables(sys.argv[1:])
    except TableError as error:
        sys.exit(f"hold_cells: FAIL: {error}")
    if not tables[SCENES[0]].paths:
        sys.exit("hold_cells: FAIL: no hold delay cell counted")
    report(tables, sys.stdout)


if __name__ == "__main__":
    main()

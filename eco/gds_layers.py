# ============================================================================
# gds_layers.py: the masks that differ between two GDS files of one block
# ============================================================================
# Compares two GDS files of a block layer by layer and lists each of the
# kit's layers (Metal1, Via1, ..., TopMetal1) as changed or unchanged, with
# counts. Run with $PYTHON_EXE (KLayout's Python module).
#
# The flow's GDS (DEF streamed by KLayout, cells and macros merged in) holds
# one top cell that places the library cells, the macros and one cell for
# each via of the DEF (named VIA_<via>, the prefix of KLayout's DEF reader,
# which the flow's def2stream.py relies on too), and draws the wires
# itself. KLayout's LayoutDiff compares the two files cell by
# cell; then:
#   - every cell other than the top and the via cells must be the same in
#     both, and the top must place them the same (name, place, orientation):
#     a metal-only change moves no cell. Otherwise the script fails.
#   - the top's own shapes and its via instances may differ; each layer
#     that they touch is then compared as geometry: the merged shapes of the
#     top and its vias on that layer, within 1 um of the shapes and vias
#     that differ, XOR between the files. A layer is changed if that XOR is
#     not empty. (Shapes of the library cells are the same in both files,
#     so they can't change the XOR.)
# Layer names come from the kit's layer properties file (the .lyp of its
# KLayout technology: "Metal1.drawing" on 8/0, "Metal1.pin" on 8/2, ...);
# every purpose of a layer counts for it. A GDS layer that the file does
# not name is listed as its number/datatype.
#
# Usage: gds_layers.py A.gds B.gds LAYERS.lyp ALLOWED
#   ALLOWED: comma-separated layer names that may change, e.g.
#            Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4 (or "none")
# Prints "gds-layers: ..." lines; exits 1 if a layer outside ALLOWED
# changed, if cells or their places differ, or if a file can't be read.

import collections
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

NAME = "gds-layers"
VIA_PREFIX = "VIA_"


def fail(message):
    print(f"{NAME}: FAIL: {message}")
    sys.exit(1)


def layer_names(lyp_path):
    """(layer, datatype) -> kit layer name, from a KLayout .lyp file."""
    try:
        root = ElementTree.parse(lyp_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read {lyp_path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        number, datatype = source.split("@")[0].split("/")[:2]
        try:
            key = (int(number), int(datatype))
        except ValueError:
            continue
        names[key] = name.split(".")[0]
    if not names:
        fail(f"no layer with a name and a source in {lyp_path}")
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


class Differences:
    """What LayoutDiff reports, by cell and layer."""

    def __init__(self, diff):
        self.cells_only = []                             # (side, cell)
        self.instances = collections.Counter()           # (cell, side, placed cell) -> count
        self.shapes = collections.Counter()              # (cell, side, (layer, datatype)) -> count
        self.boxes = collections.defaultdict(list)       # (cell, (layer, datatype)) -> boxes of shapes
        self.instance_boxes = collections.defaultdict(list)  # (cell, placed cell) -> boxes
        self.other = []                                  # other differences, as text
        self.errors = []                                 # errors in the handlers
        self.cell = None
        self.layer = None
        # KLayout passes a handler as many arguments as it names, so each
        # handler names all of them; shapes are reported in verbose mode
        # only. An error in a handler would only be warned about, so call()
        # keeps it.
        call = self.call
        diff.on_begin_cell += lambda a, b: call(self.begin_cell, a, b)
        diff.on_begin_layer += lambda info, a, b: call(self.begin_layer, info, a, b)
        diff.on_cell_in_a_only += lambda cell: call(self.cell_only, "first", cell)
        diff.on_cell_in_b_only += lambda cell: call(self.cell_only, "second", cell)
        diff.on_instance_in_a_only += lambda inst, prop: call(self.instance, "first", inst)
        diff.on_instance_in_b_only += lambda inst, prop: call(self.instance, "second", inst)
        for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
            getattr(diff, f"on_{kind}_in_a_only").add(lambda shape, prop: call(self.shape, "first", shape))
            getattr(diff, f"on_{kind}_in_b_only").add(lambda shape, prop: call(self.shape, "second", shape))
        diff.on_dbu_differs += lambda a, b: call(self.other.append, f"database units {a} and {b}")
        diff.on_layer_in_a_only += lambda info: call(self.other.append, f"layer {info} in the first file only")
        diff.on_layer_in_b_only += lambda info: call(self.other.append, f"layer {info} in the second file only")
        self.diff = diff

    def call(self, method, *args):
        try:
            method(*args)
        except Exception as error:  # noqa: BLE001 - any error fails the comparison
            self.errors.append(f"{method.__name__}: {error!r}")

    def begin_cell(self, cell_a, cell_b):
        self.cell = cell_a.name if cell_a is not None else cell_b.name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def cell_only(self, side, cell):
        self.cells_only.append((side, cell.name))

    def instance(self, side, inst):
        layout = self.diff.layout_a() if side == "first" else self.diff.layout_b()
        name = layout.cell(inst.cell_index).name
        self.instances[(self.cell, side, name)] += 1
        self.instance_boxes[(self.cell, name)].append(inst.bbox(layout))

    def shape(self, side, shape):
        self.shapes[(self.cell, side, self.layer)] += 1
        self.boxes[(self.cell, self.layer)].append(shape.bbox())


def via_layers(layout, cell_name):
    """(layer, datatype) of the shapes of a via cell."""
    cell = layout.cell(cell_name)
    found = set()
    if cell is None:
        return found
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def top_region(layout, top, key, areas):
    """The merged shapes of the top cell and its via cells on one layer,
    within reach of the given areas (a merged Region)."""
    index = layout.find_layer(db.LayerInfo(*key))
    region = db.Region()
    if index is None:
        return region
    selected = [top.cell_index()] + [cell.cell_index() for cell in layout.each_cell()
                                     if cell.name.startswith(VIA_PREFIX)]
    for area in areas.each():
        iterator = top.begin_shapes_rec_touching(index, area.bbox())
        iterator.unselect_all_cells()
        iterator.select_cells(selected)
        region.insert(iterator)
    region.merge()
    return region


def main(argv):
    if len(argv) != 5:
        fail("usage: gds_layers.py A.gds B.gds LAYERS.lyp ALLOWED")
    started = time.time()
    names = layer_names(argv[3])
    allowed = set() if argv[4] == "none" else {name.strip() for name in argv[4].split(",") if name.strip()}
    unknown = allowed - set(names.values())
    if unknown:
        fail(f"allowed layers not in {argv[3]}: {', '.join(sorted(unknown))}")
    layout_a, top_a = read(argv[1])
    layout_b, top_b = read(argv[2])
    if top_a.name != top_b.name:
        fail(f"top cells {top_a.name} and {top_b.name} differ")
    top = top_a.name

    diff = db.LayoutDiff()
    found = Differences(diff)
    diff.compare(layout_a, layout_b, db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping)

    if found.errors:
        fail(f"the comparison's handlers failed: {'; '.join(found.errors[:3])}")
    faults = []
    faults += found.other
    for side, cell in found.cells_only:
        if not cell.startswith(VIA_PREFIX):
            faults.append(f"cell {cell} is in the {side} file only")
    touched = collections.defaultdict(collections.Counter)     # key -> counts
    areas = collections.defaultdict(db.Region)                  # key -> where the top differs
    for (cell, placed), boxes in found.instance_boxes.items():
        if cell == top and placed.startswith(VIA_PREFIX):
            for key in via_layers(layout_a, placed) | via_layers(layout_b, placed):
                for box in boxes:
                    areas[key].insert(box)
    for (cell, key), boxes in found.boxes.items():
        if cell == top:
            for box in boxes:
                areas[key].insert(box)
    for (cell, side, placed), count in found.instances.items():
        if cell != top:
            faults.append(f"cell {cell} places {placed} differently ({count} in the {side} file only)")
        elif not placed.startswith(VIA_PREFIX):
            faults.append(f"{count} instance(s) of {placed} in the {side} file only")
        else:
            layout = layout_a if side == "first" else layout_b
            for key in via_layers(layout, placed):
                touched[key][f"vias_{side}"] += count
    for (cell, side, key), count in found.shapes.items():
        if cell != top and not cell.startswith(VIA_PREFIX):
            faults.append(f"cell {cell} differs on {key[0]}/{key[1]}")
        elif cell == top:
            touched[key][f"shapes_{side}"] += count

    # Geometry of each touched layer
    by_name = collections.defaultdict(dict)
    margin = int(round(1.0 / layout_a.dbu))
    for key, counts in touched.items():
        reach = areas[key].sized(margin).merged()
        first = top_region(layout_a, top_a, key, reach)
        second = top_region(layout_b, top_b, key, reach)
        xor = first ^ second
        name = names.get(key, f"{key[0]}/{key[1]}")
        by_name[name][key] = (counts, xor.count(), xor.area() * layout_a.dbu * layout_a.dbu)

    all_names = []
    for key in sorted(set(names) | set(touched)):
        name = names.get(key, f"{key[0]}/{key[1]}")
        if name not in all_names:
            all_names.append(name)
    present = set()
    for layout in (layout_a, layout_b):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add(names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
    changed = []
    for name in all_names:
        if name not in present:
            continue
        entries = by_name.get(name, {})
        real = {key: item for key, item in entries.items() if item[1] > 0}
        if real:
            parts = []
            for key, (counts, polygons, area) in sorted(real.items()):
                parts.append(f"{key[0]}/{key[1]}: {counts['shapes_first']} shapes and {counts['vias_first']} vias "
                             f"of the first file only, {counts['shapes_second']} and {counts['vias_second']} "
                             f"of the second; XOR {polygons} polygons, {area:.3f} um2")
            mark = "" if name in allowed else "  NOT ALLOWED"
            print(f"{NAME}: {name:<12} changed{mark}  ({'; '.join(parts)})")
            changed.append(name)
        elif entries:
            print(f"{NAME}: {name:<12} unchanged  (shapes or vias differ in how they are drawn, not in geometry)")
        else:
            print(f"{NAME}: {name:<12} unchanged")
    for fault in faults[:20]:
        print(f"{NAME}: fault: {fault}")
    if len(faults) > 20:
        print(f"{NAME}: fault: ... {len(faults) - 20} more")
    outside = [name for name in changed if name not in allowed]
    seconds = time.time() - started
    if faults or outside:
        fail(f"{len(faults)} differences in cells or places, {len(outside)} changed layers not allowed "
             f"({', '.join(outside) or 'none'}); {seconds:.1f} s")
    print(f"{NAME}: PASS: the same cells in the same places; changed: {', '.join(changed) or 'none'}; "
          f"allowed: {', '.join(sorted(allowed)) or 'none'}; {seconds:.1f} s")


if __name__ == "__main__":
    main(sys.argv)

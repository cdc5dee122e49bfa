# ============================================================================
# gds_layers_break.py: a faulty copy of a GDS for make gds-layers-broken
# ============================================================================
# Usage: gds_layers_break.py IN.gds OUT.gds metal5|instance
#   metal5    moves one Metal5 shape (GDS 67/0) of the top cell by 0.42 um
#             upwards, one track of the layer;
#   instance  moves one instance of a library cell (not a via cell) placed
#             by the top cell by 0.48 um, one site.
# Run with $PYTHON_EXE.

import sys

import klayout.db as db

NAME = "gds-layers-break"


def fail(message):
    print(f"{NAME}: FAIL: {message}")
    sys.exit(1)


def main(argv):
    if len(argv) != 4 or argv[3] not in ("metal5", "instance"):
        fail("usage: gds_layers_break.py IN.gds OUT.gds metal5|instance")
    layout = db.Layout()
    layout.read(argv[1])
    top = layout.top_cells()[0]
    if argv[3] == "metal5":
        index = layout.find_layer(db.LayerInfo(67, 0))
        if index is None:
            fail(f"no layer 67/0 in {argv[1]}")
        shapes = top.shapes(index)
        if shapes.is_empty():
            fail(f"the top cell of {argv[1]} has no Metal5 shape")
        shape = next(iter(shapes.each()))
        before = shape.bbox()
        shape.transform(db.Trans(0, int(round(0.42 / layout.dbu))))
        print(f"{NAME}: moved the Metal5 shape at {before} to {shape.bbox()}")
    else:
        for inst in top.each_inst():
            name = layout.cell(inst.cell_index).name
            if not name.startswith("VIA_"):
                before = inst.trans
                inst.transform(db.Trans(int(round(0.48 / layout.dbu)), 0))
                print(f"{NAME}: moved an instance of {name} from {before} to {inst.trans}")
                break
        else:
            fail(f"the top cell of {argv[1]} places no library cell")
    layout.write(argv[2])


if __name__ == "__main__":
    main(sys.argv)

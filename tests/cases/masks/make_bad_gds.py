# usage: python3 make_bad_gds.py KIND SOURCE_GDS TARGET_GDS [X Y [CELL]]
# Writes a copy of a routed layout with one change of the given kind, made in
# the top cell or in CELL, next to the point X Y of that cell (um, default
# 50 40):
#   moved  the standard cell nearest the point moves right by one site
#   m4     the M4 wire nearest the point moves up by one track
#   base   an active-area rectangle is added at the point
#   m2     the M2 wire nearest the point is lengthened by 0.2 um
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

SITE_WIDTH = 0.054
M4_PITCH = 0.048
ACTIVE = (11, 0)
M2 = (20, 0)
M4 = (40, 0)
KEPT_CELLS = ("FILLER", "TAPCELL", "DECAP")

kind, source, target = sys.argv[1:4]
x, y = (float(value) for value in sys.argv[4:6]) if len(sys.argv) > 5 else (50.0, 40.0)

layout = db.Layout()
layout.read(source)
top = layout.cell(sys.argv[6]) if len(sys.argv) > 6 else layout.top_cell()
if top is None:
    sys.exit(f"make_bad_gds: {source} has no cell {sys.argv[6]}")
point = db.DPoint(x, y)


def distance(box):
    return box.center().distance(point)


def nearest_shape(layer):
    index = layout.find_layer(*layer)
    if index is None:
        sys.exit(f"make_bad_gds: {source} has no layer {layer[0]}/{layer[1]}")
    shapes = [shape for shape in top.shapes(index).each() if not shape.is_text()]
    if not shapes:
        sys.exit(f"make_bad_gds: {top.name} in {source} has no shape on {layer[0]}/{layer[1]}")
    return min(shapes, key=lambda shape: distance(shape.dbbox()))


if kind == "moved":
    cells = [inst for inst in top.each_inst()
             if inst.property(1) is not None and inst.cell.name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL"))
             and not inst.cell.name.startswith(KEPT_CELLS)]
    inst = min(cells, key=lambda inst: distance(inst.dbbox()))
    before = inst.dcplx_trans
    inst.transform(db.DTrans(SITE_WIDTH, 0))
    print(f"moved {inst.property(1)} ({inst.cell.name}) from {before} to {inst.dcplx_trans}")
elif kind == "m4":
    shape = nearest_shape(M4)
    before = shape.dbbox()
    shape.transform(db.DTrans(0, M4_PITCH))
    print(f"moved an M4 shape from {before} to {shape.dbbox()}")
elif kind == "base":
    box = db.DBox(x, y, x + SITE_WIDTH, y + 0.108)
    top.shapes(layout.layer(*ACTIVE)).insert(box)
    print(f"added an active-area rectangle at {box}")
elif kind == "m2":
    shape = nearest_shape(M2)
    before = shape.dbbox()
    polygon = db.DPolygon(before.enlarged(0.1, 0) if before.width() > before.height() else before.enlarged(0, 0.1))
    shape.dpolygon = polygon
    print(f"lengthened an M2 shape from {before} to {shape.dbbox()}")
else:
    sys.exit(f"make_bad_gds: unknown kind {kind}")

layout.write(target)

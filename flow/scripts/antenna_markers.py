# Markers of the strict antenna deck, each placed on the cell pin that drives the gate it marks
#   klayout -b -r antenna_markers.py -rd report=FILE.lyrdb -rd input=FILE.gds -rd topcell=NAME
#     -rd blocks="NAME ..." -rd out=FILE.tsv
import re
import sys

import pya

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# The deck keeps each cumulative ratio as a property of the gate shapes it
# marks, and the report carries the properties as tagged values
METAL_SUMS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                               "sum_m1_tm1", "sum_m1_tm2"]))
VIA_SUMS = dict(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))
CATEGORIES = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
for metal in METALS:
    CATEGORIES[f"Ant.b_{metal}"] = CATEGORIES[f"Ant.e_{metal}"] = (metal, METAL_SUMS[metal])
for via in VIAS:
    CATEGORIES[f"Ant.d_{via}"] = CATEGORIES[f"Ant.f_{via}"] = (via, VIA_SUMS[via])
LIMIT = re.compile(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$")

# Gate poly up to TopMetal1, and the pin labels on the metals
CONDUCTORS = [(5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0),
              (125, 0), (126, 0)]
LABELS = {(8, 0): (8, 25), (10, 0): (10, 25), (30, 0): (30, 25), (50, 0): (50, 25), (67, 0): (67, 25),
          (126, 0): (126, 25)}

errors = []


def fail(text):
    errors.append(text)
    print(f"antenna markers: {text}")


# Report
rdb = pya.ReportDatabase("")
try:
    rdb.load(report)
except RuntimeError as error:
    print(f"antenna markers: FAIL, {report} can't be read: {error}")
    sys.exit(1)

limits = {}
for category in rdb.each_category():
    name = category.name().strip("'")
    match = LIMIT.search(category.description)
    if name not in CATEGORIES:
        fail(f"unknown category {name}: {category.description}")
    elif CATEGORIES[name] and not match:
        fail(f"no limit in the description of {name}: {category.description}")
    else:
        limits[name] = f"{float(match.group(1)):g}" if match else "-"
missing = sorted(set(CATEGORIES) - set(limits))
if missing:
    fail(f"report lacks the categories {' '.join(missing)}, so the deck did not finish")

# Layout
layout = pya.Layout()
layout.read(input)
top = layout.cell(topcell)
if top is None:
    print(f"antenna markers: FAIL, no cell {topcell} in {input}")
    sys.exit(1)
dbu = layout.dbu
if rdb.top_cell_name != topcell:
    fail(f"report is on {rdb.top_cell_name}, not on {topcell}")
blocks = set(globals().get("blocks", "").split())


def layer(number):
    index = layout.find_layer(*number)
    return index if index is not None else layout.layer(*number)


# Pin of a cell that reaches the gate poly at a point, through the cell's
# own wiring, or "-" where the gate hangs on an inner net
netlists = {}


def pin_at(cell, point):
    if cell.cell_index() not in netlists:
        netlist = pya.LayoutToNetlist(pya.RecursiveShapeIterator(layout, cell, []))
        conductors = [netlist.make_layer(layer(number), f"{number[0]}_{number[1]}") for number in CONDUCTORS]
        for conductor in conductors:
            netlist.connect(conductor)
        for lower, upper in zip(conductors, conductors[1:]):
            netlist.connect(lower, upper)
        for metal, label in LABELS.items():
            netlist.connect(conductors[CONDUCTORS.index(metal)],
                            netlist.make_text_layer(layer(label), f"{label[0]}_{label[1]}"))
        netlist.extract_netlist()
        netlists[cell.cell_index()] = (netlist, conductors[0])
    netlist, poly = netlists[cell.cell_index()]
    net = netlist.probe_net(poly, point.to_dtype(dbu))
    if net is None or not net.name or net.circuit().name != cell.name:
        return "-"
    return net.name.replace("<", "[").replace(">", "]")


# Instances from the top down to the gate under a point. Each is given with
# the point in the coordinates of its parent, and the walk goes on below a
# block that has a database of its own.
def trace_path(point):
    probe = pya.Box(point, point).enlarged(1)
    shapes = pya.RecursiveShapeIterator(layout, top, layer(CONDUCTORS[0]), probe, False)
    while not shapes.at_end():
        path = shapes.path()
        if path and shapes.shape().polygon.transformed(shapes.trans()).inside(point):
            break
        shapes.next()
    else:
        return "-", "-"
    steps = []
    trans = pya.ICplxTrans()
    for index, element in enumerate(path):
        cell = element.inst().cell
        where = (trans.inverted() * point).to_dtype(dbu)
        steps.append(f"{cell.name}@{where.x:.3f},{where.y:.3f}")
        trans = trans * element.specific_cplx_trans()
        if cell.name not in blocks or index == len(path) - 1:
            return ";".join(steps), pin_at(cell, trans.inverted() * point)
    return ";".join(steps), "-"


# A marker that the deck reports in a cell below the top holds for every
# placement of that cell. The report names only one of them.
def placements(cell_index):
    if cell_index == top.cell_index():
        return [pya.ICplxTrans()]
    result = []
    for parent in layout.cell(cell_index).each_parent_inst():
        for outer in placements(parent.parent_cell_index()):
            result += [outer * trans for trans in parent.child_inst().cell_inst.each_cplx_trans()]
    return result


rows = []
for item in rdb.each_item():
    category = rdb.category_by_id(item.category_id()).name().strip("'")
    if category not in limits:
        continue
    shapes = []
    values = {}
    for value in item.each_value():
        if value.is_polygon():
            shapes.append(value.polygon())
        elif value.is_box():
            shapes.append(pya.DPolygon(value.box()))
        elif value.is_float() and value.tag_id:
            values[rdb.tag_name(value.tag_id)] = value.float()
        else:
            fail(f"{category}: a marker value can't be read: {value}")
    if not shapes:
        fail(f"{category}: a marker without a shape")
        continue
    ratio = "-"
    layer_name = "-"
    if CATEGORIES[category]:
        layer_name, tag = CATEGORIES[category]
        if tag not in values:
            fail(f"{category}: a marker without its {tag} ratio")
            continue
        ratio = f"{values[tag]:.2f}"
    cell = rdb.cell_by_id(item.cell_id())
    layout_cell = layout.cell(cell.layout_name() or cell.name())
    transforms = placements(layout_cell.cell_index()) if layout_cell else []
    if not transforms:
        fail(f"{category}: marker in cell {cell.name()}, which is not placed in {topcell}")
        continue
    for transform in transforms:
        for shape in shapes:
            box = shape.to_itype(dbu).transformed(transform).bbox()
            path, pin = trace_path(box.center())
            box = box.to_dtype(dbu)
            rows.append([category, layer_name, limits[category], ratio,
                         f"{box.left:.3f}", f"{box.bottom:.3f}", f"{box.right:.3f}", f"{box.top:.3f}", path, pin])

with open(out, "w") as table:
    table.write("# category layer limit ratio x1 y1 x2 y2 path pin\n")
    for row in rows:
        table.write("\t".join(row) + "\n")
print(f"antenna markers: {rdb.num_items()} in {report}, {len(rows)} marker shapes written to {out}")
sys.exit(1 if errors else 0)

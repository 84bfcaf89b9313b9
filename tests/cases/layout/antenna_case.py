# A kit NAND2 whose input A hangs on a Metal2/Metal3 wire, as a GDS and the routed DEF beside it
#   klayout -b -r antenna_case.py -rd variant=NAME -rd out_gds=FILE -rd out_def=FILE
#   (nested also takes -rd out_lef=FILE -rd out_block_def=FILE)
import os

import pya

KIT_GDS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}
HALF_WIDTH = 100
HALF_CUT = 95
# Metal2 and Metal3 length on A in nm. The listed variant comes to a ratio
# between 200 and 220, diode_above adds a kit antenna diode that only the
# Metal3 wire joins, and nested places the long case twice as a block, once
# mirrored, in a top of its own.
WIRE_LENGTHS = {"long": 400000, "short": 3000, "listed": 125000, "diode_above": 400000, "nested": 400000}

# Pin centres in the kit cells, in nm from the cell origin
GATE_ORIGIN = (20000, 20000)
GATE_PIN_A = (1435, 1685)
GATE_PIN_B = (475, 1685)
DIODE_PIN_A = (505, 1640)

if variant not in WIRE_LENGTHS:
    raise ValueError(f"unknown variant {variant}")
length = WIRE_LENGTHS[variant]

kit = pya.Layout()
kit.read(KIT_GDS)
layout = pya.Layout()
layout.dbu = 0.001
case = layout.create_cell("antenna_case")
layer = {name: layout.layer(*number) for name, number in LAYERS.items()}


def place(master, name, origin):
    cell = layout.cell(master)
    if cell is None:
        cell = layout.create_cell(master)
        cell.copy_tree(kit.cell(master))
    case.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(*origin)))
    return f"- {name} {master} + PLACED ( {origin[0]} {origin[1]} ) N ;"


def box(name, x1, y1, x2, y2):
    case.shapes(layer[name]).insert(pya.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def via(lower, cut, upper, x, y):
    box(lower, x - HALF_WIDTH, y - HALF_WIDTH, x + HALF_WIDTH, y + HALF_WIDTH)
    box(cut, x - HALF_CUT, y - HALF_CUT, x + HALF_CUT, y + HALF_CUT)
    box(upper, x - HALF_WIDTH, y - HALF_WIDTH, x + HALF_WIDTH, y + HALF_WIDTH)


# DEF paths extend half a width past their ends, so the boxes do too
def wire(name, x1, y1, x2, y2):
    box(name, min(x1, x2) - HALF_WIDTH, min(y1, y2) - HALF_WIDTH, max(x1, x2) + HALF_WIDTH, max(y1, y2) + HALF_WIDTH)


def pin(origin, offset):
    return origin[0] + offset[0], origin[1] + offset[1]


def write_def(path, design, size, components, nets, vias=()):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {size[0]} {size[1]} ) ;"]
    if vias:
        lines += [f"VIAS {len(vias)} ;", *vias, "END VIAS"]
    lines += [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS"]
    lines += [f"NETS {sum(line.startswith('- ') for line in nets)} ;", *nets, "END NETS", "END DESIGN"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


components = [place("sg13g2_nand2_1", "u_gate", GATE_ORIGIN)]

# Input A: up to Metal2, along, up to Metal3, up
ax, ay = pin(GATE_ORIGIN, GATE_PIN_A)
turn_x, end_y = ax + length, ay + length
via("Metal1", "Via1", "Metal2", ax, ay)
wire("Metal2", ax, ay, turn_x, ay)
via("Metal2", "Via2", "Metal3", turn_x, ay)
wire("Metal3", turn_x, ay, turn_x, end_y)
net_a = [f"- net_a ( u_gate A )",
         f"  + ROUTED Metal1 ( {ax} {ay} ) via1_case",
         f"  NEW Metal2 ( {ax} {ay} ) ( {turn_x} * ) via2_case",
         f"  NEW Metal3 ( {turn_x} {ay} ) ( * {end_y} )"]

# The diode hangs 5 um off the end of the Metal3 wire, through a Via2/Via1 stack
if variant == "diode_above":
    diode_x, diode_y = turn_x + 5000, end_y
    diode_origin = (diode_x - DIODE_PIN_A[0], diode_y - DIODE_PIN_A[1])
    components.append(place("sg13g2_antennanp", "u_diode", diode_origin))
    wire("Metal3", turn_x, end_y, diode_x, end_y)
    via("Metal2", "Via2", "Metal3", diode_x, diode_y)
    via("Metal1", "Via1", "Metal2", diode_x, diode_y)
    net_a[0] += " ( u_diode A )"
    net_a += [f"  NEW Metal3 ( {turn_x} {end_y} ) ( {diode_x} * ) via2_case",
              f"  NEW Metal2 ( {diode_x} {diode_y} ) via1_case"]

# Input B: a short Metal2 stub
bx, by = pin(GATE_ORIGIN, GATE_PIN_B)
via("Metal1", "Via1", "Metal2", bx, by)
wire("Metal2", bx, by, bx - 3000, by)
net_b = [f"- net_b ( u_gate B )",
         f"  + ROUTED Metal1 ( {bx} {by} ) via1_case",
         f"  NEW Metal2 ( {bx} {by} ) ( {bx - 3000} * )"]

size = max(turn_x, ax) + 40000
vias = []
for name, lower, cut, upper in (("via1_case", "Metal1", "Via1", "Metal2"), ("via2_case", "Metal2", "Via2", "Metal3")):
    rects = " ".join(f"+ RECT {layer_name} ( -{half} -{half} ) ( {half} {half} )"
                     for layer_name, half in ((lower, HALF_WIDTH), (cut, HALF_CUT), (upper, HALF_WIDTH)))
    vias.append(f"- {name} {rects} ;")
case_nets = [*net_a, "  ;", *net_b, "  ;", "- net_y ( u_gate Y ) ;"]

if variant != "nested":
    layout.write(out_gds)
    write_def(out_def, "antenna_case", (size, size), components, case_nets, vias)
    print(f"antenna_case: {variant}, {length / 1000:g} um of Metal2 and of Metal3 on u_gate/A, {out_gds}")
else:
    # DEF places a mirrored (FS) block by the lower left of its outline
    nest = layout.create_cell("antenna_nest")
    blocks = [("u_case0", 10000, 10000, "N"), ("u_case1", size + 20000, 10000, "FS")]
    for name, x, y, orientation in blocks:
        trans = pya.Trans(x, y) if orientation == "N" else pya.Trans(pya.Trans.M0, x, y + size)
        nest.insert(pya.CellInstArray(case.cell_index(), trans))
    layout.write(out_gds)
    write_def(out_block_def, "antenna_case", (size, size), components, case_nets, vias)
    write_def(out_def, "antenna_nest", (2 * size + 30000, size + 20000),
              [f"- {name} antenna_case + PLACED ( {x} {y} ) {orientation} ;" for name, x, y, orientation in blocks], [])
    with open(out_lef, "w") as out:
        out.write(f"VERSION 5.8 ;\nMACRO antenna_case\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n"
                  f"  SIZE {size / 1000} BY {size / 1000} ;\nEND antenna_case\nEND LIBRARY\n")
    print(f"antenna_case: nested, the long case twice in antenna_nest, {out_gds}")

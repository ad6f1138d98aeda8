import time

import pya

# layer: drawn layer, space to drawn shapes, then the passes as shape width, height and the
# space between shapes, um; each pass fills what the one before left
METAL_FILL = {
    "Metal1": (8, 0.42, [(4.0, 1.8, 0.6), (1.0, 1.0, 0.6)]),
    "Metal2": (10, 0.42, [(3.5, 3.5, 0.8), (2.0, 2.0, 0.8), (1.0, 1.0, 0.8)]),
    "Metal3": (30, 0.42, [(3.5, 3.5, 1.0), (2.0, 2.0, 0.8), (1.0, 1.0, 0.8)]),
    "Metal4": (50, 0.42, [(3.5, 3.5, 1.0), (2.0, 2.0, 0.8), (1.0, 1.0, 0.8)]),
    "Metal5": (67, 0.42, [(3.5, 3.5, 1.0), (2.0, 2.0, 0.8), (1.0, 1.0, 0.8)]),
    "TopMetal2": (134, 3.0, [(5.0, 10.0, 3.0)]),
}
ACTIV = (1, 3.4, 1.6, 1.1)
FILL_DATATYPE = 22
PIN_DATATYPE = 2
NO_FILL_DATATYPE = 23
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
EDGE_SEAL = (39, 0)
TILE = 400.0

# Metal1 fill is as tall as the space between the rails of an empty row allows.
# The cells' own metal is taken by their outlines where it is dense: logic cells on Metal1,
# SRAMs on Metal1 to Metal4, pad cells on all. Elsewhere, as for the layout's own wires and
# vias, it is taken shape by shape.
CELL_LAYERS = [
    (("sg13g2_fill_", "VIA_", "FILL_", "sealring"), ()),
    (("RM_IHPSG13_",), ("Metal1", "Metal2", "Metal3", "Metal4")),
    (("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad"), tuple(METAL_FILL)),
    (("sg13g2_",), ("Metal1",)),
]

start = time.time()
layout = pya.Layout()
layout.read(input)  # noqa: F821 (klayout -rd)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def note(text):
    print(f"{text}, {time.time() - start:.0f} s", flush=True)


def own_shapes(layer_name, layer, datatype):
    """Shapes of the top cell and of the cells that this layer does not take by outline."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index() for cell in layout.each_cell()
                         if cell.cell_index() == top.cell_index()
                         or (layout.cell(cell.cell_index()).parent_cells() > 0
                             and top.cell_index() in cell.each_parent_cell()
                             and layer_name not in cell_layers(cell.name))])
    return pya.Region(shapes)


def all_shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


def cell_layers(name):
    for prefixes, layers in CELL_LAYERS:
        if name.startswith(prefixes):
            return layers
    print(f"error: cell {name} has no rule for fill", flush=True)
    raise SystemExit(1)


outlines = {name: pya.Region() for name in METAL_FILL}
every_outline = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("VIA_", "sealring")):
        continue
    every_outline.insert(instance.bbox())
    for layer_name in cell_layers(name):
        outlines[layer_name].insert(instance.bbox())
note("cell outlines")

seal = all_shapes(*EDGE_SEAL)
inside = seal.holes().sized(-um(3.0))
if inside.is_empty():
    print("error: no seal ring in the layout, and the fill goes only inside it", flush=True)
    raise SystemExit(1)
blocked_all = all_shapes(*TRANS).sized(um(1.0)) + all_shapes(*NO_METAL_FILL)
die = inside.bbox()
tiles = []
y = die.bottom
while y < die.top:
    x = die.left
    while x < die.right:
        tiles.append(pya.Box(x, y, min(x + um(TILE), die.right), min(y + um(TILE), die.top)))
        x += um(TILE)
    y += um(TILE)

made = []


def fill(area, layer, width, height, space, label):
    """Fills the area tile by tile with shapes on a pitch of their size plus the space."""
    cell = layout.create_cell(f"FILL_{label}")
    made.append(cell)
    cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(pya.Box(0, 0, um(width), um(height)))
    # the shape sits in the middle of its pitch box, half a space from each edge
    pitch = pya.Box(-um(space / 2), -um(space / 2), um(width + space / 2), um(height + space / 2))
    left = pya.Region()
    for tile in tiles:
        part = area & pya.Region(tile)
        if not part.is_empty():
            top.fill_region(part, cell.cell_index(), pitch, None, left, pya.Vector(), None)
    return left


for name, (layer, keep, passes) in METAL_FILL.items():
    drawn = own_shapes(name, layer, 0) + own_shapes(name, layer, PIN_DATATYPE) + outlines[name]
    area = inside - drawn.sized(um(keep)) - blocked_all - all_shapes(layer, NO_FILL_DATATYPE)
    for step, (width, height, space) in enumerate(passes):
        area = fill(area, layer, width, height, space, f"{name}_{step}")
    note(f"{name} filled")

# Activ only where no cell stands, since the layout may carry no device layer over a cell
layer, size, space, keep = ACTIV
activ_blocked = every_outline.sized(um(keep)) + blocked_all + all_shapes(layer, NO_FILL_DATATYPE)
fill(inside - activ_blocked, layer, size, size, space, "Activ")
note("Activ filled")

for cell in made:
    if cell.parent_cells() == 0:
        layout.delete_cell(cell.cell_index())

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
note(f"wrote {output}")  # noqa: F821

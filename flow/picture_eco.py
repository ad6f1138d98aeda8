import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
top_name = os.environ.get("TOP", "pseq_chip")

# the changed nets, by their names in the DEF
changed = {line.strip().replace("\\", "") for line in open(nets_file) if line.strip()}  # noqa: F821
used = set()
for line in open(changes_file):  # noqa: F821
    for spec in line.split("#", 1)[0].split()[1:]:
        if spec.startswith("u_core.spare_"):
            used.add(spec.rsplit("/", 1)[0])
x0, y0, x1, y1 = (float(value) for value in area.split())  # noqa: F821

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.001
lefdef.map_file = f"{platform}/sg13g2.map"
lefdef.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
    f"{platform}/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
]
lefdef.read_lef_with_def = False
lefdef.produce_via_geometry = True
lefdef.produce_routing = True
lefdef.produce_special_routing = False
lefdef.produce_pins = False
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_cell_outlines = True
lefdef.produce_net_names = True
lefdef.net_property_name = "net"
def read(path):
    layout = pya.Layout()
    layout.read(path, options)
    return layout, layout.cell(top_name)


def wires(layout, top, box):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.name or str(info)).split(".")[0]
        iterator = top.begin_shapes_rec_overlapping(index, box)
        while not iterator.at_end():
            net = iterator.shape().property("net")
            if net is not None and str(net).replace("\\", "") in changed:
                region = shapes.setdefault(key, pya.Region())
                region.insert(iterator.shape().polygon.transformed(iterator.trans()))
            iterator.next()
    return shapes


box = pya.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000))
base_layout, base_top = read(base_def)  # noqa: F821
layout, top = read(def_file)  # noqa: F821
old = wires(base_layout, base_top, box)
new = wires(layout, top, box)

# the spares that the change uses filled, the changed nets' kept wire in grey and the wire that
# the change draws in the colour of its layer
picture = pya.Layout()
picture.dbu = layout.dbu
picture_top = picture.create_cell(top_name)
spare_layer = picture.layer(1, 0)
kept_layer = picture.layer(2, 0)
sizes = {}
master = None
for line in open(f"{platform}/lef/sg13g2_stdcell.lef"):
    words = line.split()
    if words[:1] == ["MACRO"]:
        master = words[1]
    elif words[:1] == ["SIZE"] and master:
        sizes[master] = (float(words[1]), float(words[3]))
in_components = False
for line in open(def_file):  # noqa: F821
    if line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[1].replace("\\", "") in used:
            at = words.index("(")
            x, y = int(words[at + 1]), int(words[at + 2])
            width, height = sizes[words[2]]
            picture_top.shapes(spare_layer).insert(pya.Box(x, y, x + int(width * 1000), y + int(height * 1000)))
colours = {"Metal1": 0x4080ff, "Metal2": 0xff3030, "Metal3": 0x30d030, "Metal4": 0xffd000,
           "Metal5": 0xff00ff}
net_layers = {}
for key in sorted(set(old) | set(new)):
    before = old.get(key, pya.Region())
    after = new.get(key, pya.Region())
    picture_top.shapes(kept_layer).insert(after & before)
    added = after - before
    if not added.is_empty() and key in colours:
        net_layers[key] = picture.layer(100 + len(net_layers), 0)
        picture_top.shapes(net_layers[key]).insert(added)
print(f"layers with the change's wire in the area: {sorted(net_layers)}")

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for source, frame, fill, pattern in (("1/0", 0x00e0e0, 0x00a0a0, 0), ("2/0", 0x707070, 0x707070, 0)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
for key, index in sorted(net_layers.items()):
    node = pya.LayerPropertiesNode()
    info = picture.get_info(index)
    node.source = f"{info.layer}/{info.datatype}"
    node.name = key
    colour = colours[key]
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
width = 1400
height = int(width * (y1 - y0) / (x1 - x0))
view.save_image_with_options(output, width, height, 0, 0, 0,  # noqa: F821
                             pya.DBox(x0, y0, x1, y1), False)
print(f"wrote {output}")  # noqa: F821
if not net_layers:
    sys.exit("no wire of the change in the area")

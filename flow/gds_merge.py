import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.environ["PLATFORM_DIR"]
top_name = os.environ.get("TOP", "pseq_chip")
sram_large = os.environ.get("SRAM_LARGE", "RM_IHPSG13_1P_1024x64_c2_bm_bist")

lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{platform}/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
    f"{platform}/lef/{sram_large}.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
]
cell_layouts = [
    f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{kit}/sg13g2_io/gds/sg13g2_io.gds",
    f"{platform}/gds/bondpad_70x70.gds",
    f"{kit}/sg13g2_sram/gds/{sram_large}.gds",
    f"{kit}/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds",
]
# the SRAM layouts hold placeholder cells of their bit-cell kit that are empty on purpose
empty_allowed = ("RM_IHPSG13_1P_BITKIT_16x2_",)

# LEF files by absolute path, so that the result does not depend on the folder of the DEF
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.001
lefdef.map_file = f"{platform}/sg13g2.map"
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_via_geometry = True
lefdef.produce_pins = True
lefdef.produce_lef_pins = True
lefdef.produce_labels = True
lefdef.produce_lef_labels = True
lefdef.produce_routing = True
lefdef.produce_special_routing = True
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821 (klayout -rd)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {def_file}")  # noqa: F821

# the cells' abstract views give way to their layouts
via_cells = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        via_cells.add(cell.name)
        continue
    cell.clear()
for path in cell_layouts:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith(empty_allowed):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"{errors} cells without layout or place")

result.write(output)  # noqa: F821
print(f"wrote {output}: {sum(1 for _ in result.each_cell())} cells")  # noqa: F821

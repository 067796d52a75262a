import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
top_name = os.environ.get("GDS_TOP", "tse")

lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
)]
cell_gds_files = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
)]
metal_layers = [19, 20] + [10 * level for level in range(3, 10)]
drawn, pin = 0, 251

# the platform's layer map and reader settings, with every path absolute, since
# the technology file counts its LEF paths from the DEF's folder
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_layout_files = cell_gds_files
options.lefdef_config.macro_resolution_mode = 0
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    raise SystemExit(f"no cell {top_name} in {def_file}")

# the macro has no layout in the kit and stays an empty black box
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.bbox().empty():
        print(f"gds: {cell.name} is empty")

# block pins on the drawn datatype too, which the rule deck reads
copied = 0
for layer in metal_layers:
    source = layout.find_layer(layer, pin)
    if source is None:
        continue
    target = layout.layer(layer, drawn)
    shapes = top.shapes(source)
    copied += shapes.size()
    top.shapes(target).insert(shapes)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
top.write(gds_file, save)
print(f"gds: {gds_file}, {layout.cells()} cells, {copied} pin shapes copied to datatype {drawn}")

import os
import sys

import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
sram = os.path.join(kit, "libs.ref", "sg13g2_sram")
technology = os.path.join(kit, "libs.tech", "klayout", "tech")
macro = "RM_IHPSG13_1P_256x48_c2_bm_bist"
def_file, gds_file, image = sys.argv[1:4]

# DEF WITH CELL LAYOUTS
# Every LEF path is absolute, since the reader would otherwise look for them
# beside the DEF and drop the vias with only a warning.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(technology, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(cells, "lef", "sg13g2_tech.lef"),
    os.path.join(cells, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram, "lef", f"{macro}.lef"),
]
config.macro_resolution_mode = 2
config.macro_layout_files = [
    os.path.join(cells, "gds", "sg13g2_stdcell.gds"),
    os.path.join(sram, "gds", f"{macro}.gds"),
]
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every used cell must come with its own layout.
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and cell.is_ghost_cell())
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
print(f"{top.name}: {layout.cells()} cells, {top.child_instances()} instances")

# GDS
# The library and structure headers get no dates, so that one DEF always
# streams to the same bytes and the hand-off stamp sees no change.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(technology, "sg13g2.lyp"))
view.add_missing_layers()
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image, 2000, 1280)

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
]
def_file, image = sys.argv[1], sys.argv[2]

# CELL SIZES
sizes = {}
for lef in lefs:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# PLACED DESIGN
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
blockages = re.search(r"BLOCKAGES \d+ ;(.*?)END BLOCKAGES", text, re.S)

picture = db.Layout()
picture.dbu = 1 / units
canvas = picture.create_cell("pds")
layers = {
    "die": (picture.layer(1, 0), 0x808080, 1),
    "blockage": (picture.layer(2, 0), 0xE0A030, 1),
    "cell": (picture.layer(3, 0), 0x3060C0, 0),
    "macro": (picture.layer(4, 0), 0x904090, 0),
}
canvas.shapes(layers["die"][0]).insert(db.Box(*die))
for master, x, y, orient in re.findall(r"- \S+ (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "macro" if master.startswith("RM_") else "cell"
    box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    canvas.shapes(layers[kind][0]).insert(box)
if blockages:
    for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
        canvas.shapes(layers["blockage"][0]).insert(db.Box(*[int(value) for value in box]))

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for layer, color, dither in layers.values():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 2000, 1280)

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
tech_lef = os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
lefs = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
]
def_file, image = sys.argv[1], sys.argv[2]
root_gate = sys.argv[3] if len(sys.argv) > 3 else "u_pix_root_gate.u_cell"

# Nets of the clock tree by name, in case a writer leaves out USE CLOCK
tree_names = re.compile(r"^(pix_clk|apb_pclk|clknet_|delaynet_|clkfan_)")
colors = {
    "Metal1": 0x2060D0,
    "Metal2": 0xD03030,
    "Metal3": 0x20A040,
    "Metal4": 0xE08000,
    "Metal5": 0x9030C0,
    "TopMetal1": 0x00A0A0,
    "TopMetal2": 0x806040,
}


def fail(message):
    sys.exit(f"clock_picture: {message}")


# WIRE WIDTHS AND CELL SIZES
widths = {}
layer = None
for line in open(tech_lef):
    words = line.split()
    if words[:1] == ["LAYER"] and len(words) == 2:
        layer = words[1]
    elif words[:1] == ["END"]:
        layer = None
    elif words[:1] == ["WIDTH"] and layer in colors and layer not in widths:
        widths[layer] = float(words[1])
missing = [name for name in colors if name not in widths]
if missing:
    fail(f"no width for {' '.join(missing)} in {tech_lef}")

sizes = {}
for lef in lefs:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# DESIGN
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not components or not nets:
    fail(f"no COMPONENTS or NETS section in {def_file}")

picture = db.Layout()
picture.dbu = 1 / units
canvas = picture.create_cell("clock")
outline = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
marker_layer = picture.layer(3, 0)
wire_layers = {name: picture.layer(10 + index, 0) for index, name in enumerate(colors)}
canvas.shapes(outline).insert(db.Box(*die))


def placed_box(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units), y + round(height * units))


macros = 0
gate_box = None
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components.group(1), re.M):
    if master.startswith("RM_"):
        canvas.shapes(macro_layer).insert(placed_box(master, int(x), int(y), orient))
        macros += 1
    elif name.replace("\\", "") == root_gate:
        gate_box = placed_box(master, int(x), int(y), orient)
if gate_box is None:
    fail(f"no placed root gate {root_gate} in {def_file}")

# ROOT GATE MARK
# The gate is a few microns wide, so a ring of 40 um around it marks it.
center = gate_box.center()
radius = round(40 * units)
canvas.shapes(marker_layer).insert(gate_box)
canvas.shapes(marker_layer).insert(db.Path([db.Point(center.x - radius, center.y - radius),
                                            db.Point(center.x + radius, center.y - radius),
                                            db.Point(center.x + radius, center.y + radius),
                                            db.Point(center.x - radius, center.y + radius),
                                            db.Point(center.x - radius, center.y - radius)],
                                           round(4 * units)))
canvas.shapes(marker_layer).insert(db.Text("root gate", db.Trans(center.x + radius, center.y + radius)))

# CLOCK WIRES
# Each routed element is a layer followed by points, vias and patches. Vias
# are counted and not drawn.
tokens_of = re.compile(r"\(|\)|[^\s()]+")
lengths = {name: 0.0 for name in colors}
clock_nets = 0
vias = 0


def read_point(tokens, index, last):
    values = []
    index += 1
    while tokens[index] != ")":
        values.append(tokens[index])
        index += 1
    if len(values) < 2:
        fail(f"short point {values}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), index + 1


for statement in re.split(r"^\s*- ", nets.group(1), flags=re.M)[1:]:
    name = statement.split(None, 1)[0].replace("\\", "")
    if not ("+ USE CLOCK" in statement or tree_names.match(name)):
        continue
    routed = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*?);", statement, re.S)
    if not routed:
        continue
    clock_nets += 1
    for element in re.split(r"\bNEW\b", routed.group(1)):
        tokens = tokens_of.findall(element)
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in colors:
            fail(f"net {name} is routed on unknown layer {layer}")
        width = round(widths[layer] * units)
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                point, index = read_point(tokens, index, last or (0, 0))
                if last is not None and point != last:
                    path = db.Path([db.Point(*last), db.Point(*point)], width, width // 2, width // 2)
                    canvas.shapes(wire_layers[layer]).insert(path)
                    lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                last = point
            elif token == "RECT":
                if last is None or tokens[index + 1] != "(":
                    fail(f"patch without a point on net {name}")
                offsets = [int(value) for value in tokens[index + 2:index + 6]]
                canvas.shapes(wire_layers[layer]).insert(db.Box(last[0] + offsets[0], last[1] + offsets[1],
                                                                last[0] + offsets[2], last[1] + offsets[3]))
                index += 7
            elif token == "VIRTUAL":
                last, index = read_point(tokens, index + 1, last or (0, 0))
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER":
                index += 1
            elif re.match(r"^[A-Za-z]\w*$", token):
                vias += 1
                index += 1
            else:
                fail(f"cannot read '{token}' in the route of net {name}")
if clock_nets == 0:
    fail(f"no routed clock nets in {def_file}")
print(f"{def_file}: {clock_nets} routed clock nets, {vias} vias, {macros} SRAMs, root gate {root_gate}")
for layer, length in lengths.items():
    if length:
        print(f"{layer:10s} {length:10.0f} um")

# LEGEND
# Swatches of the routing layers go below the die.
step = round(110 * units)
swatch = round(30 * units)
x = die[0]
y = die[1] - round(60 * units)
for layer in colors:
    if not lengths[layer]:
        continue
    canvas.shapes(wire_layers[layer]).insert(db.Box(x, y - swatch, x + swatch, y))
    canvas.shapes(marker_layer).insert(db.Text(layer, db.Trans(x + swatch + round(5 * units), y - swatch)))
    x += 2 * step

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "6")
view.show_layout(picture, False)
view.clear_layers()
styles = [(outline, 0x808080, 1, 1), (macro_layer, 0x904090, 1, 2)]
styles += [(wire_layers[layer], color, 0, 1) for layer, color in colors.items()]
styles += [(marker_layer, 0x000000, 1, 2)]
for layer, color, dither, frame_width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = canvas.bbox()
view.save_image(image, 2000, round(2000 * box.height() / box.width()))
print(f"wrote {image}")

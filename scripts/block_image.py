# usage: klayout -zz [-rd def_file=6_final.def] [-rd out=block.png] -r scripts/block_image.py
# (defaults: the base variant's 6_final.def and runs/block.png)
import glob
import os
import re
from collections import deque

import pya

project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
def_path = globals().get("def_file", f"{project}/build/flow/results/asap7/reghin_tcf/base/6_final.def")
out_path = globals().get("out", f"{project}/runs/block.png")
width_px = 1000

# cell sizes from the LEF
sizes = {}
lefs = sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [f"{platform}/lef/fakeregfile_128x64.lef", f"{platform}/lef/fakeram7_64x28.lef"]
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# components, and the nets that join them
dbu = 1000.0
die = None
components = {}
statements = {"COMPONENTS": [], "NETS": []}
section = None
statement = []
with open(def_path) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(words[i]) / dbu for i in (2, 3, 6, 7)]
            elif words[0] in statements:
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        statement += line.replace("(", " ( ").replace(")", " ) ").replace("\\", "").split()
        if statement[-1] == ";":
            statements[section].append(statement)
            statement = []

for words in statements["COMPONENTS"]:
    for status in ("PLACED", "FIXED"):
        if status in words:
            index = words.index(status)
            components[words[1]] = (words[2], float(words[index + 2]) / dbu, float(words[index + 3]) / dbu,
                                    words[index + 5])


def is_number(word):
    return re.fullmatch(r"-?\d+", word) is not None


nets = []
trunk_wires = []
for words in statements["NETS"]:
    head = words[:words.index("+")] if "+" in words else words
    options = words[len(head):]
    clock = "USE" in options and options[options.index("USE") + 1] == "CLOCK"
    trunk = "NONDEFAULTRULE" in options and options[options.index("NONDEFAULTRULE") + 1] == "trunk_rule"
    if not clock:
        nets.append([head[i + 1] for i in range(2, len(head) - 3)
                     if head[i] == "(" and head[i + 1] != "PIN" and head[i + 3] == ")"])
    if not trunk:
        continue
    # straight wire pieces of the routed trunk on its own layers
    layer = None
    last = None
    points = []
    for i, word in enumerate(options):
        if word in ("ROUTED", "NEW"):
            if layer in ("M5", "M6", "M7") and len(points) == 2:
                trunk_wires.append(points)
            layer = options[i + 1]
            points = []
            last = None
        elif word == "(" and layer is not None and options[i - 1] != "RECT":
            x, y = options[i + 1], options[i + 2]
            if not (is_number(x) or x == "*") or not (is_number(y) or y == "*"):
                continue
            point = (last[0] if x == "*" else float(x) / dbu, last[1] if y == "*" else float(y) / dbu)
            points.append(point)
            last = point
    if layer in ("M5", "M6", "M7") and len(points) == 2:
        trunk_wires.append(points)
print(f"block_image: {len(components)} components, {len(nets)} signal nets, {len(trunk_wires)} trunk wires")

# unit of a named cell
port_units = [
    ("ingress", r"u_ingress_input|u_ingress|u_ingress_gate|g_profile\[\d\]\.u_header_fifo"),
    ("queues", r"g_profile\[\d\]\.u_queue"),
    ("builder", r"u_builder|u_builder_gate|u_map|u_align"),
    ("line output", r"u_line_fifo|u_line_out"),
]


def named_unit(name, master):
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return None
    if re.match(r"u_port\d\.u_(ingress|builder)_gate\.u_icg$", name):
        return "gate"
    if name.startswith(("core_trunk_", "core_ungated_", "u_core_clock_mux")):
        return "trunk"
    if name.startswith(("clkbuf", "clkload")):
        return "tree"
    match = re.match(r"u_port(\d)\.(.*)", name)
    if match:
        for unit, pattern in port_units:
            if re.match(rf"({pattern})\.", match.group(2)):
                return f"{unit} {match.group(1)}"
        return ""
    if name.startswith("u_passthrough."):
        return "pass-through"
    if name.startswith(("u_regs.", "u_reg_port.")):
        return "register block"
    return ""


labels = {}
for name, (master, x, y, orient) in components.items():
    unit = named_unit(name, master)
    if unit is not None:
        labels[name] = unit

# logic cells take the unit of the nearest named cell through signal nets of at most 40 pins
neighbours = {}
for members in nets:
    if len(members) > 40:
        continue
    for member in members:
        neighbours.setdefault(member, []).extend(members)
queue = deque(name for name, unit in labels.items() if unit not in ("", "tree", "trunk", "gate"))
while queue:
    name = queue.popleft()
    for other in neighbours.get(name, ()):
        if labels.get(other) == "":
            labels[other] = labels[name]
            queue.append(other)

# colours: a hue for each unit, darkest in port 0
shades = {
    "ingress": [0x08519C, 0x3182BD, 0x6BAED6, 0x9ECAE1],
    "queues": [0x006D2C, 0x31A354, 0x74C476, 0xA1D99B],
    "builder": [0xA63603, 0xE6550D, 0xFD8D3C, 0xFDAE6B],
    "line output": [0x54278F, 0x756BB1, 0x9E9AC8, 0xBCBDDC],
}
colors = {f"{unit} {port}": shade[port] for unit, shade in shades.items() for port in range(4)}
colors.update({
    "register block": 0xD4A700,
    "pass-through": 0xC51B7D,
    "tree": 0x969696,
    "": 0xD0D0D0,
    "macro": 0x000000,
    "trunk wire": 0x000000,
    "trunk": 0x000000,
    "gate": 0xE31A1C,
    "text": 0x000000,
    "die": 0x000000,
})
drawing_order = list(colors)

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("block")
layers = {name: picture.layer(number, 0, name or "other") for number, name in enumerate(drawing_order, start=1)}


def micron_box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1).to_itype(picture.dbu)


def write(text, x, y, height, rotate=False):
    region = pya.TextGenerator.default_generator().text(text, picture.dbu, height / 0.8)
    transform = pya.ICplxTrans(1.0, 90 if rotate else 0, False, pya.DVector(x, y).to_itype(picture.dbu))
    canvas.shapes(layers["text"]).insert(region.transformed(transform))


canvas.shapes(layers["die"]).insert(micron_box(*die))

# cells, with the trunk buffers and gates drawn larger than life so that they show
for name, (master, x, y, orient) in components.items():
    if name not in labels or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    unit = labels[name]
    if master.startswith("fake"):
        canvas.shapes(layers["macro"]).insert(micron_box(x, y, x + width, y + height))
        port, rest = re.match(r"u_port(\d)\.(.*)", name).groups()
        profile = re.search(r"g_profile\[(\d)\]", rest)
        bank = re.search(r"u_bank(\d)", rest)
        if profile:
            write(f"queue {profile.group(1)}", x + width / 2 + 1.1, y + 4.0, 2.6, rotate=True)
        else:
            write(f"map {bank.group(1) if bank else ''}", x + 1.2, y + 1.8, 2.6)
        continue
    if unit in ("trunk", "gate"):
        canvas.shapes(layers[unit]).insert(micron_box(x - 1.2, y - 1.2, x + width + 1.2, y + height + 1.2))
        continue
    canvas.shapes(layers[unit]).insert(micron_box(x, y, x + width, y + height))

for (x0, y0), (x1, y1) in trunk_wires:
    path = pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 1.1, 0.55, 0.55)
    canvas.shapes(layers["trunk wire"]).insert(path.to_itype(picture.dbu))

# stripe names at the west edge
stripe_height = (die[3] - die[1] - 12.0) / 4.0
for port in range(4):
    write(f"port {port}", die[0] - 1.5, die[1] + (port + 0.5) * stripe_height - 5.5, 3.0, rotate=True)

# legend under the outline
row_height = 5.2
top = die[1] - 6.0
write("port", 2.0, top - 3.5, 3.0)
for port in range(4):
    write(str(port), 30.0 + port * 7.0, top - 3.5, 3.0)
for row, unit in enumerate(shades):
    y = top - (row + 2) * row_height
    write(unit, 2.0, y, 3.0)
    for port in range(4):
        canvas.shapes(layers[f"{unit} {port}"]).insert(micron_box(29.0 + port * 7.0, y, 34.0 + port * 7.0, y + 3.2))
entries = [
    ("register block", "register block"),
    ("pass-through", "pass-through"),
    ("", "other logic"),
    ("tree", "tree below gates"),
    ("gate", "regional gate"),
    ("trunk", "trunk buffer, clock mux"),
    ("trunk wire", "core_clk trunk"),
    ("macro", "SRAM macro"),
]
for index, (layer_name, text) in enumerate(entries):
    column, row = divmod(index, 4)
    x = 64.0 + column * 50.0
    y = top - (row + 2) * row_height
    if layer_name == "trunk wire":
        path = pya.DPath([pya.DPoint(x, y + 1.6), pya.DPoint(x + 5.0, y + 1.6)], 1.1)
        canvas.shapes(layers[layer_name]).insert(path.to_itype(picture.dbu))
    else:
        canvas.shapes(layers[layer_name]).insert(micron_box(x, y, x + 5.0, y + 3.2))
    write(text, x + 7.0, y, 2.8)

source_name = "/".join(os.path.abspath(def_path).split("/")[-2:])
write(f"drawn by scripts/block_image.py from {source_name}", 2.0, top - 7 * row_height, 2.2)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, True)
for properties in view.each_layer():
    name = drawing_order[properties.source_layer - 1]
    properties.fill_color = colors[name]
    properties.frame_color = colors[name]
    properties.dither_pattern = 1 if name in ("macro", "die") else 0
    properties.width = 2 if name in ("macro", "die") else 0
view.max_hier()
view.zoom_box(canvas.dbbox().enlarged(2.0, 2.0))
box = canvas.dbbox().enlarged(2.0, 2.0)
view.save_image(out_path, width_px, int(width_px * box.height() / box.width()))
print(f"block_image: {out_path}")

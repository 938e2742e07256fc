# Layout picture
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
layout_def, picture = sys.argv[1], sys.argv[2]
run = sys.argv[3] if len(sys.argv) > 3 else ""
marked_prefix = sys.argv[4] if len(sys.argv) > 4 else ""

# Take cell sizes from the kit's LEF views
sizes = {}
for name in os.listdir(platform):
    if name.endswith(".lef"):
        text = open(os.path.join(platform, name)).read()
        for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[macro] = (float(width), float(height))

# Colour groups by the unit that owns each cell
# Only registers, clock gates and tie cells keep their unit's instance name after synthesis.
# Every other cell is drawn grey, whichever unit it serves.
units = [
    ("u_ldb", "#e6194b", "load buffer"),
    ("u_sb", "#3cb44b", "store buffer"),
    ("u_agu", "#4363d8", "address generator"),
    ("u_dc_req", "#f58231", "cache requests"),
    ("u_commit", "#911eb4", "commit"),
    ("u_utlb", "#42d4f4", "micro-TLB"),
    ("u_csr", "#f032e6", "CSR slave"),
    ("u_st_align", "#bfef45", "store aligner"),
    ("u_ld_align", "#fabed4", "load aligner"),
    ("u_seq_if", "#469990", "sequencer port"),
    ("u_index", "#dcbeff", "index reader"),
    ("u_pmp", "#9a6324", "PMP"),
    ("u_order", "#800000", "ordering"),
]
other = ("#a0a0a0", "logic and buffers")
macro_style = ("#202020", "register files")
keepout_style = ("#000000", "keep-out")
outline_style = ("#000000", "die outline")
marked_style = ("#ff0000", "cells of the ECO")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vmu")
layers = {unit: layout.layer(index + 1, 0) for index, (unit, colour, label) in enumerate(units)}
other_layer = layout.layer(40, 0)
macros = layout.layer(50, 0)
keepout = layout.layer(55, 0)
outline = layout.layer(60, 0)
lettering = layout.layer(70, 0)
marked = layout.layer(80, 0)

# Read the die, the keep-out and the components of the DEF
text = open(layout_def).read()
units_per_um = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
scale = 1000 / units_per_um
die_box = db.Box(*[round(value * scale) for value in die])
top.shapes(outline).insert(die_box)

blockages = re.findall(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
for corners in blockages:
    top.shapes(keepout).insert(db.Box(*[round(int(value) * scale) for value in corners]))
print(f"picture: {len(blockages)} placement blockages drawn as keep-out")

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
count = 0
marked_count = 0
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
    if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(round(int(x) * scale), round(int(y) * scale),
                 round(int(x) * scale + width * 1000), round(int(y) * scale + height * 1000))
    # Mark each cell of a functional ECO by a square 3 um wide, since one cell is under a pixel
    if marked_prefix and name.startswith(marked_prefix):
        centre = box.center()
        top.shapes(marked).insert(db.Box(centre.x - 1500, centre.y - 1500, centre.x + 1500, centre.y + 1500))
        marked_count += 1
    if master.startswith("fakeregfile"):
        layer = macros
    else:
        owner = name.lstrip("\\").split(".")[0].split("/")[0]
        layer = layers.get(owner, other_layer)
    top.shapes(layer).insert(box)
    count += 1
print(f"picture: {count} instances from {layout_def}")

# Legend below the die, two columns under two title lines
# Sizes follow the die width, so that the lettering stays readable when the README shows the
# picture 300 pixels wide.
die_width = die_box.width() * layout.dbu
letter = die_width / 25
row = 1.6 * letter
column = die_width / 2
generator = db.TextGenerator.default_generator()

def write(words, x, y):
    shapes = generator.text(words, layout.dbu, letter)
    top.shapes(lettering).insert(shapes.moved(round(x / layout.dbu), round(y / layout.dbu)))

def entry(layer, label, position):
    x = die_box.left * layout.dbu + (position // 9) * column
    y = die_box.bottom * layout.dbu - 2 * letter - (3 + position % 9) * row
    swatch = db.Box(round(x / layout.dbu), round((y - 0.15 * letter) / layout.dbu),
                    round((x + letter) / layout.dbu), round((y + 0.85 * letter) / layout.dbu))
    top.shapes(layer).insert(swatch)
    write(label, x + 1.5 * letter, y)

title = "vmu" + (f", run {run}" if run else "")
write(title, die_box.left * layout.dbu, die_box.bottom * layout.dbu - 2 * letter - row)
write("registers coloured by unit", die_box.left * layout.dbu, die_box.bottom * layout.dbu - 2 * letter - 2 * row)
legend = [(layers[unit], label) for unit, colour, label in units]
legend += [(other_layer, other[1]), (macros, macro_style[1]), (keepout, keepout_style[1]), (outline, outline_style[1])]
if marked_prefix:
    legend.append((marked, marked_style[1]))
    print(f"picture: {marked_count} cells named {marked_prefix}* marked")
for position, (layer, label) in enumerate(legend):
    entry(layer, label, position)
if not run:
    print("picture: no run named, so the legend names none")

# Draw and save
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

def show(layer, colour, pattern=0, frame=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = pattern
    node.width = frame
    view.insert_layer(view.end_layers(), node)

for unit, colour, label in units:
    show(layers[unit], colour)
show(other_layer, other[0])
show(macros, macro_style[0])
show(keepout, keepout_style[0], pattern=5, frame=2)
show(outline, outline_style[0], pattern=1, frame=2)
show(lettering, "#000000")
if marked_prefix:
    show(marked, marked_style[0], pattern=1, frame=2)
view.max_hier()
view.zoom_fit()

# Keep the pixels square to the layout's proportions
bounds = top.bbox()
width = 600
height = round(width * bounds.height() / bounds.width())
view.save_image(picture, width, height)
print(f"picture: wrote {picture}, {width} x {height} pixels")

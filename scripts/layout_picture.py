# Layout picture
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
layout_def, picture = sys.argv[1], sys.argv[2]

# Take cell sizes from the kit's LEF views
sizes = {}
for name in os.listdir(platform):
    if name.endswith(".lef"):
        text = open(os.path.join(platform, name)).read()
        for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[macro] = (float(width), float(height))

# Colour groups by the unit that owns each cell
units = ["u_ldb", "u_sb", "u_agu", "u_dc_req", "u_commit", "u_utlb", "u_csr", "u_st_align",
         "u_ld_align", "u_seq_if", "u_index", "u_pmp", "u_order"]
colours = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6",
           "#bfef45", "#fabed4", "#469990", "#dcbeff", "#9a6324", "#800000"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vmu")
layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(units)}
other = layout.layer(40, 0)
macros = layout.layer(50, 0)
outline = layout.layer(60, 0)

# Read the die and components of the DEF
text = open(layout_def).read()
units_per_um = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
scale = 1000 / units_per_um
top.shapes(outline).insert(db.Box(*[round(value * scale) for value in die]))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
count = 0
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
    if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(round(int(x) * scale), round(int(y) * scale),
                 round(int(x) * scale + width * 1000), round(int(y) * scale + height * 1000))
    if master.startswith("fakeregfile"):
        layer = macros
    else:
        owner = name.lstrip("\\").split(".")[0].split("/")[0]
        layer = layers.get(owner, other)
    top.shapes(layer).insert(box)
    count += 1
print(f"picture: {count} instances from {layout_def}")

# Draw and save
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

def show(layer_number, colour, fill=True):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer_number}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), node)

for index_unit, unit in enumerate(units):
    show(index_unit + 1, colours[index_unit])
show(40, "#a0a0a0")
show(50, "#202020")
show(60, "#000000", fill=False)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 400, 600)
print(f"picture: wrote {picture}")

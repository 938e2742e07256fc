# GDS merge
#
# Usage: gds_merge.py DEF OUT.gds TECH.lyt EMPTY_PATTERN LEF... -- GDS...
# Streams a routed DEF through the kit's LEF/DEF layer map and fills each cell from its library
# GDS. Cells that stay empty fail the merge unless their name matches EMPTY_PATTERN (the register
# files have no layout in the kit).

import re
import sys

import klayout.db as db

arguments = sys.argv[1:]
split = arguments.index("--")
def_file, out_file, tech_file, empty_pattern = arguments[:4]
lef_files = arguments[4:split]
gds_files = arguments[split + 1:]

# Read the DEF with the kit's layer map and the LEF files by absolute path
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
print(f"gds_merge: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()

# Fill the cells from the library layouts
for gds in gds_files:
    print(f"gds_merge: reading {gds}")
    layout.read(gds)

# Keep the design's own tree only
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Find cells that are still empty
empty = []
allowed = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        (allowed if re.fullmatch(empty_pattern, cell.name) else empty).append(cell.name)
for name in sorted(set(allowed)):
    print(f"gds_merge: {name} has no layout in the kit and stays empty")
if empty:
    print(f"gds_merge: FAIL, {len(empty)} cells without layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

layout.write(out_file)
print(f"gds_merge: wrote {out_file}, top cell {top.name}, {len(list(top.each_child_cell()))} cell masters")

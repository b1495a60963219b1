# GDS of liger_rfi: the routed DEF with the kit's cell and SRAM layouts in
# place of their LEF abstracts. Run by KLayout with -rd def_path, views, top, out.
import sys

import pya

view_files = {"tech": [], "map": [], "lef": [], "gds": []}
with open(views) as listing:
    for line in listing:
        kind, path = line.split()
        view_files[kind].append(path)

# The kit's reader settings, with the map and LEF files given whole: the
# reader would take them from the DEF's folder and drop the vias with only
# a warning.
technology = pya.Technology()
technology.load(view_files["tech"][0])
options = technology.load_layout_options
options.lefdef_config.map_file = view_files["map"][0]
options.lefdef_config.lef_files = view_files["lef"]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: FAIL: no cell {top} in {def_path}")

# Cells drawn from their LEF are emptied and filled from the kit's layouts.
# The DEF's own vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in view_files["gds"]:
    layout.read(path)

used = set()
for instance in top_cell.each_inst():
    used.add(instance.cell.name)
empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    sys.exit(f"gds: FAIL: {len(empty)} cells without layout: {' '.join(empty[:10])}")

# Only the top cell's tree is written.
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)
orphans = [cell.name for cell in merged.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"gds: FAIL: cells outside the top: {' '.join(orphans[:10])}")
merged.write(out)
print(f"gds: {out}, {len(used)} cells under {top}")

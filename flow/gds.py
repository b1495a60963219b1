# GDS of liger_rfi: the routed DEF with the kit's cell and SRAM layouts in
# place of their LEF abstracts. Run by KLayout with -rd def_path, views, top, out.
import sys

import pya

view_files = {"map": [], "lef": [], "gds": []}
with open(views) as listing:
    for line in listing:
        kind, path = line.split()
        view_files[kind].append(path)

# Cell layouts
libraries = []
for path in view_files["gds"]:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# LEF paths are given whole, since the reader would take them from the
# DEF's folder and drop the vias with only a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_files = view_files["map"]
config.lef_files = view_files["lef"]
config.read_lef_with_def = False
config.macro_layouts = libraries
config.macro_resolution_mode = 2
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(def_path, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: FAIL: no cell {top} in {def_path}")

# Every placed cell must have come from a layout, not from a LEF
used = set()
for instance in top_cell.each_inst():
    used.add(instance.cell.name)
missing = sorted(name for name in used if layout.cell(name).is_empty())
if missing:
    sys.exit(f"gds: FAIL: {len(missing)} cells without layout: {' '.join(missing[:10])}")

layout.write(out)
print(f"gds: {out}, {top_cell.child_instances()} instances of {len(used)} cells")

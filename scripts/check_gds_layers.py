# Chip layers kept out of a GDS of liger_rfi, read in KLayout
# klayout -zz -r scripts/check_gds_layers.py -rd gds=build/flow/final/liger_rfi.gds -rd top=liger_rfi
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# TopMetal2 and its vias belong to the chip. Their layer numbers come from
# the kit's layer table, under every purpose (drawing, pin, label, fill).
chip_layers = ("TopMetal2", "TopVia2")
signal_layer = "Metal1.drawing"
layer_table = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

numbers = {}
for properties in ElementTree.parse(layer_table).getroot().iter("properties"):
    name = properties.findtext("name") or ""
    source = properties.findtext("source") or ""
    if "/" in source:
        layer, datatype = (int(text) for text in source.split("@")[0].split("/"))
        numbers[name] = (layer, datatype)
chip_numbers = sorted({numbers[name][0] for name in numbers if name.split(".")[0] in chip_layers})
if not chip_numbers or signal_layer not in numbers:
    sys.exit(f"no {', '.join(chip_layers)} or {signal_layer} in {layer_table}")

layout = db.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    sys.exit(f"no cell {top} in {gds}")

failures = 0


def verdict(name, good, detail):
    global failures
    print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
    if not good:
        failures += 1


# Something to look at: the signal layer must hold shapes.
metal1 = layout.find_layer(*numbers[signal_layer])
verdict("GDS content", metal1 is not None and not cell.bbox_per_layer(metal1).empty(),
        f"{top} of {gds}, {layout.cells()} cells, bounding box {cell.bbox().to_dtype(layout.dbu)} um")

# Every cell counts, also one that no instance places.
found = {}
holders = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in chip_numbers:
        continue
    for each in layout.each_cell():
        count = each.shapes(index).size()
        if count:
            found[f"{info.layer}/{info.datatype}"] = found.get(f"{info.layer}/{info.datatype}", 0) + count
            holders.add(each.name)
if found:
    verdict("chip layers", False, f"shapes by layer/datatype {found} in cells {', '.join(sorted(holders)[:10])}")
else:
    verdict("chip layers", True, f"no shape on layers {', '.join(str(number) for number in chip_numbers)} "
            f"({', '.join(chip_layers)}) in any cell")

if failures:
    print(f"check_gds_layers: {failures} failed")
    sys.exit(1)
print("check_gds_layers: all passed")

# GDS with a TopMetal2 strap one level down, which check_gds_layers must refuse
# klayout -zz -r tests/cases/layout_bad/make_gds.py -rd out=FILE
import klayout.db as db

# Metal1 and TopMetal2 drawing in the kit's layer table
metal1 = (8, 0)
topmetal2 = (134, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("liger_rfi")
strap = layout.create_cell("strap")
top.shapes(layout.layer(*metal1)).insert(db.Box(0, 0, 2688000, 1791720))
strap.shapes(layout.layer(*topmetal2)).insert(db.Box(0, 0, 2688000, 10000))
top.insert(db.CellInstArray(strap.cell_index(), db.Trans(0, 900000)))
layout.write(out)

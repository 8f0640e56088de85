# ==============================================================================
# make_bad.py
# Layouts that the mask change list must refuse
# ==============================================================================

import sys

import klayout.db as db

SITE_UM  = 0.48
PHYSICAL = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp", "sg13g2_tiehi", "sg13g2_tielo")

source, moved_path, layers_path = sys.argv[1], sys.argv[2], sys.argv[3]

# One logic cell of the base moved right by one CoreSite
layout = db.Layout()
layout.read(source)
top = layout.cell("atl")
logic = [instance for instance in top.each_inst()
         if instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith(PHYSICAL)]
instance = min(logic, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
before = instance.dtrans.disp
instance.transform(db.Trans(db.Vector(round(SITE_UM / layout.dbu), 0)))
layout.write(moved_path)
print(f"make_bad: {instance.cell.name} at {before} moved by {SITE_UM} um in {moved_path}")

# A shape on a layer outside the kit's table and one on a kit layer without a class
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("atl")
top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 10000, 10000))
top.shapes(layout.layer(255, 0)).insert(db.Box(0, 0, 1000, 1000))
top.shapes(layout.layer(99, 0)).insert(db.Box(2000, 2000, 3000, 3000))
layout.write(layers_path)
print(f"make_bad: layers 255/0 and 99/0 in {layers_path}")

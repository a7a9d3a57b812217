# ============================================================================
# image.py
# Layout picture of a placed level from its DEF
# ============================================================================

# Run as: klayout -zz -r image.py -rd layout=FILE -rd png=FILE -rd lefs="LEF ..."

import klayout.db as db
import klayout.lay as lay

width = 1000

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout, options, True)
cellview = view.active_cellview()

# A level taller than wide is shown turned a quarter anticlockwise, so that
# every picture keeps the same width.
top = cellview.cell
if top.dbbox().height() > top.dbbox().width():
    turned = cellview.layout().create_cell(top.name + "_R90")
    turned.insert(db.CellInstArray(top.cell_index(), db.Trans(db.Trans.R90, 0, 0)))
    cellview.cell = turned
    top = turned

view.max_hier()
box = top.dbbox().enlarged(2, 2)
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)

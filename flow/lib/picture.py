import os
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["PICTURE_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()

# Cells, macros and pins by default; the supply straps and rails would
# cover them. PICTURE_HIDE names the layers to hide, PICTURE_BOX a window
# in um (x0 y0 x1 y1).
hidden = os.environ.get("PICTURE_HIDE", "M1 M2 M3 M6 M7 M8 M9 V").split()
for layer in view.each_layer():
    name = layer.source_name or ""
    layer.visible = not any(word in name for word in hidden)

box = view.active_cellview().cell.dbbox()
if os.environ.get("PICTURE_BOX"):
    box = db.DBox(*[float(value) for value in os.environ["PICTURE_BOX"].split()])
view.zoom_box(box)

width = int(os.environ.get("PICTURE_WIDTH", "1600"))
height = max(200, int(width * box.height() / box.width()))
view.save_image(os.environ["PICTURE"], width, height)

# Layout picture from a DEF

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()

# Show the outlines of cells and macros, and hide the metal, which would
# cover them
for layer in view.each_layer():
    if layer.source.lstrip("0123456789/ ").startswith(("M", "V", "Pad")):
        layer.visible = False

layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox()
view.zoom_box(box)
width = int(globals().get("width", "1600"))
height = int(width * box.height() / box.width()) + 1
view.save_image(out, width, height)
print(f"layout_image: wrote {out} ({width} x {height})")

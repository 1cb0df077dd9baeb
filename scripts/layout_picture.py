# Layout picture from the GDS

import sys

import klayout.db as db
import klayout.lay as lay

gds, layer_props, picture = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 800

# Load the layout with the kit's layer colours
print(f"layout_picture: reading {gds}")
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_props)
view.max_hier()

# Show the signal metals alone, without labels or grid
# Wells, diffusion and the met5 rails would cover everything at this scale.
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
for node in view.each_layer():
    node.visible = node.source_layer in (68, 69, 70, 71) and node.source_datatype == 20

# Draw the top cell and save it
box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"layout_picture: wrote {picture}, {width} x {height} pixels")

"""Renders the final GDS as a small PNG of its metal layers, for the run records."""
import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 400

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
view.zoom_fit()

# Signal metal only (M2 to M7 on datatype 0), since the supply mesh on M8 and M9 and the
# cell layers would cover the wiring.
shown = {20, 30, 40, 50, 60, 70}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    view.set_layer_properties(layer, properties)
    layer.next()
layout = view.cellview(0).layout()
height_px = int(width_px * layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width())
view.save_image(png_file, width_px, height_px)
print(f"{png_file}: {width_px} x {height_px} px")

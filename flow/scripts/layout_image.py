"""Picture of a routed layout from its GDS."""

import sys

import klayout.lay as lay

# Read the GDS with the platform's layer colours
gds, layer_properties, picture = sys.argv[1:4]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Save it 1600 pixels wide
box = view.box()
width = 1600
height = max(1, round(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"layout_image: wrote {picture} ({width} x {height}) from {gds}")

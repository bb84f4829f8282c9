# usage: klayout -zz -rd gds=GDS -rd layers=LYP -rd out=PNG -rd width=PIXELS -r scripts/layout_picture.py
# Writes a picture of a GDS with every level of the hierarchy shown.
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

box = view.box()
pixels = int(width)
height = max(1, int(round(pixels * box.height() / box.width())))
view.save_image(out, pixels, height)

# usage: klayout -zz -rd gds=GDS -rd layers=LYP -rd out=PNG -rd width=PIXELS -r scripts/layout_picture.py
# Writes a picture of a routed GDS with every level of the hierarchy shown.
# The Metal5 grid and the layers above it are hidden, so the signal routing
# on Metal2 to Metal4 stays visible.
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
hidden = ("Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
for layer in view.each_layer():
    if layer.source_layer == 0 and layer.name == "":
        continue
    if any(layer.name.startswith(name) for name in hidden):
        layer.visible = False
view.max_hier()

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
pixels = int(width)
height = max(1, int(round(pixels * box.height() / box.width())))
view.save_image(out, pixels, height)

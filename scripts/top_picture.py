# usage: klayout -zz -rd gds=GDS -rd layers=LYP -rd out=PNG [-rd height=PIXELS] -r scripts/top_picture.py
# Draws the routed top as its north and south halves side by side, with the
# partitions and banks outlined and labelled. Each half reaches 100 um past
# the middle channel, so that channel shows in both.
import pya

pixels_high = int(globals().get("height", 640))
gap = 16

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "0")
view.set_config("default-text-size", "0")

# signal routing stays visible under the Metal5 grid and the thick metals;
# pin labels would cover it
hidden = ("Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
for layer in view.each_layer():
    if any(layer.name.startswith(name) for name in hidden) or layer.name.endswith((".text", ".label", ".pin")):
        layer.visible = False
view.max_hier()

cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell
unit = layout.dbu
die = top.dbbox()

# partitions and banks by their masters
partitions = []
banks = []
for instance in top.each_inst():
    name = instance.cell.name
    if name == "tsd_group":
        partitions.append(instance.dbbox())
    elif name.startswith("RM_IHPSG13_1P"):
        banks.append(instance.dbbox())
if len(partitions) != 4 or len(banks) != 16:
    raise RuntimeError(f"found {len(partitions)} partitions and {len(banks)} banks")
partitions.sort(key=lambda box: -box.top)

# outlines and labels on layers of their own
def marking_layer(number, colour, width):
    index = layout.layer(pya.LayerInfo(number, 0))
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if number == 1004 else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
    return index

# a layer inserted later is drawn over the earlier ones
backing_layer = marking_layer(1004, 0xffffff, 1)
partition_layer = marking_layer(1001, 0xd01010, 3)
bank_layer = marking_layer(1002, 0x1040c0, 2)
text_layer = marking_layer(1003, 0x000000, 1)
text_size = 110.0

def label(text, x, y):
    half_width = 0.36 * text_size * len(text)
    top.shapes(backing_layer).insert(pya.DBox(x - half_width, y - 0.75 * text_size, x + half_width, y + 0.75 * text_size))
    shape = pya.DText(text, pya.DTrans(x, y))
    shape.size = text_size
    shape.halign = pya.HAlign.HAlignCenter
    shape.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(shape)

for index, box in enumerate(partitions):
    top.shapes(partition_layer).insert(box)
    label(f"group {index}", box.center().x, box.center().y)
for box in banks:
    top.shapes(bank_layer).insert(box)
corridor_x = (max(box.right for box in partitions) + min(box.left for box in banks)) / 2
# the corridor's label sits between two banks, clear of their outlines
gaps = sorted(banks, key=lambda box: box.bottom)
gaps = [(lower.top + upper.bottom) / 2 for lower, upper in zip(gaps, gaps[1:])]
for box in partitions:
    label("corridor", corridor_x, min(gaps, key=lambda y: abs(y - box.center().y - 400)))
    label("banks", (min(b.left for b in banks) + die.right) / 2, box.center().y - 400)
for upper, lower in zip(partitions, partitions[1:]):
    label("channel", upper.center().x, (upper.bottom + lower.top) / 2 + 110)
view.update_content()

# two halves, rendered one at a time and joined side by side
middle = (die.top + die.bottom) / 2
halves = [pya.DBox(die.left, middle - 100, die.right, die.top), pya.DBox(die.left, die.bottom, die.right, middle + 100)]
pixels_wide = int(round(pixels_high * halves[0].width() / halves[0].height()))
picture = pya.PixelBuffer(2 * pixels_wide + gap, pixels_high)
picture.fill(0xffffffff)
for number, box in enumerate(halves):
    view.zoom_box(box)
    image = view.get_pixels(pixels_wide, pixels_high)
    for y in range(pixels_high):
        for x in range(pixels_wide):
            picture.set_pixel(x + number * (pixels_wide + gap), y, image.pixel(x, y))
picture.write_png(out)
print(f"{out}: {picture.width()} x {picture.height()} pixels, die {die.width():.0f} x {die.height():.0f} um")

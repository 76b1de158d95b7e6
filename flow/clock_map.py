# Clock map picture from the cells that flow/clock_map.tcl writes, for klayout -zz
import collections
import pya

# Buffers are a few microns wide on a 3 mm die, so each is drawn as a
# square of marker um centred on it, the strongest on top.
marker = 9.0
colours = {
    "macro": 0xD3D3D3,
    "buf_1": 0x9ACD32,
    "buf_2": 0x3CB44B,
    "buf_4": 0x4363D8,
    "buf_8": 0xF58231,
    "buf_16": 0xE6194B,
    "gate": 0x000000,
}
other = 0x911EB4

boxes = collections.defaultdict(list)
with open(outline_file) as handle:
    for line in handle:
        kind, name, x0, y0, x1, y1 = line.split()
        boxes[kind].append((float(x0), float(y0), float(x1), float(y1)))
if "die" not in boxes:
    raise SystemExit(f"{outline_file} has no die line")

view = pya.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.01
top = layout.create_cell("clock_map")
order = list(colours) + sorted(kind for kind in boxes if kind not in colours and kind != "die")
for number, kind in enumerate(order):
    if kind not in boxes:
        continue
    layer = layout.layer(number + 1, 0, kind)
    for x0, y0, x1, y1 in boxes[kind]:
        if kind == "macro":
            top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))
        else:
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            top.shapes(layer).insert(pya.DBox(x - marker / 2, y - marker / 2, x + marker / 2, y + marker / 2))
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.name = kind
    properties.fill_color = colours.get(kind, other)
    properties.frame_color = colours.get(kind, other)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# Legend in the north-west corner of the die
legend = layout.layer(101, 0, "legend")
die = boxes["die"][0]
for row, kind in enumerate(kind for kind in order if kind in boxes and kind != "macro"):
    counts = len(boxes[kind])
    top.shapes(legend).insert(pya.DText(f"{kind} {counts}", die[0] + 60, die[3] - 80 - 90 * row))
properties = pya.LayerPropertiesNode()
properties.source = f"101/0@{index + 1}"
properties.frame_color = 0x000000
view.insert_layer(view.end_layers(), properties)

outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(pya.DBox(*die))
properties = pya.LayerPropertiesNode()
properties.source = f"100/0@{index + 1}"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)

view.select_cell(top.cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "60")
view.set_config("text-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(size), int(size))

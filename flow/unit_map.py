# Unit map picture from the outlines that flow/unit_map.tcl writes, for klayout -zz
import collections
import pya

# Unit colours, with the rest in grey
colours = {
    "g_lane[0].u_lane": 0xE6194B,
    "g_lane[1].u_lane": 0x3CB44B,
    "g_lane[2].u_lane": 0x4363D8,
    "u_group_dispatch": 0xF58231,
    "u_overlap_crossbar": 0x911EB4,
    "u_front_writer": 0x42D4F4,
    "u_back_writer": 0xF032E6,
    "bank_ports": 0x000000,
    "u_output_collector": 0xBFEF45,
    "u_frame_control": 0x9A6324,
    "u_config_regs": 0x469990,
    "macro": 0xA9A9A9,
}
other = 0xDCDCDC

boxes = collections.defaultdict(list)
with open(outline_file) as handle:
    for line in handle:
        unit, name, x0, y0, x1, y1 = line.split()
        boxes[unit].append((float(x0), float(y0), float(x1), float(y1)))

view = pya.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.01
top = layout.create_cell("unit_map")
order = ["macro"] + sorted(unit for unit in boxes if unit not in colours and unit != "die") + \
    [unit for unit in colours if unit != "macro"]
for number, unit in enumerate(order):
    if unit not in boxes:
        continue
    layer = layout.layer(number + 1, 0, unit)
    for x0, y0, x1, y1 in boxes[unit]:
        top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.name = unit
    colour = colours.get(unit, other)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
# Unit names at the middle of their cells
labels = layout.layer(101, 0, "labels")
for unit in colours:
    if unit == "macro" or unit not in boxes:
        continue
    xs = sorted((x0 + x1) / 2 for x0, y0, x1, y1 in boxes[unit])
    ys = sorted((y0 + y1) / 2 for x0, y0, x1, y1 in boxes[unit])
    name = unit.replace(".u_lane", "").replace("u_", "")
    top.shapes(labels).insert(pya.DText(name, xs[len(xs) // 2], ys[len(ys) // 2]))
properties = pya.LayerPropertiesNode()
properties.source = f"101/0@{index + 1}"
properties.frame_color = 0x000000
view.insert_layer(view.end_layers(), properties)

die = boxes["die"][0]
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

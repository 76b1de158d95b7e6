# Picture of the metal that revision 2 changed: the XOR of Metal1 to Metal5
# and their vias between two GDS files, inside a window
#   klayout -zz -r eco/rev2/metal_diff.py -rd base=A.gds -rd revised=B.gds -rd window=x1,y1,x2,y2 -rd png_file=OUT.png
import os
import pya

LAYERS = {"Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49,
          "Metal4": 50, "Via4": 66, "Metal5": 67}
box = pya.DBox(*[float(value) for value in window.split(",")])


def clipped(path, number):
    layout = pya.Layout()
    layout.read(path)
    index = layout.find_layer(number, 0)
    if index is None:
        return pya.Region()
    clip = box.to_itype(layout.dbu)
    region = pya.Region(layout.top_cell().begin_shapes_rec_touching(index, clip))
    return region & pya.Region(clip)


picture = pya.Layout()
top = picture.create_cell("metal_diff")
changed = 0
for name, number in LAYERS.items():
    difference = clipped(base, number) ^ clipped(revised, number)
    changed += difference.count()
    top.shapes(picture.layer(number, 0)).insert(difference)
top.shapes(picture.layer(189, 4)).insert(box.to_itype(picture.dbu))
print(f"metal_diff: {changed} changed shapes in the window")

# The changed metal and the window's frame
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
scratch = png_file + ".gds"
picture.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
shown = tuple(name + ".drawing" for name in LAYERS) + ("prBoundary",)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.name.startswith(shown)
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_box(box)
view.save_image(png_file, int(size), int(size))
os.remove(scratch)

# Picture of a placed DEF, or of a GDS (gds_file instead of def_file), for
# klayout -zz; window=x1,y1,x2,y2 in um shows that part alone
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
tech = pya.Technology.create_technology("sg13g2_picture")
tech.load(os.path.join(platform, "sg13g2.lyt"))
view = pya.LayoutView()
try:
    view.load_layout(gds_file, "sg13g2_picture")
except NameError:
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lef_files.split(",")
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_layout_files = gds_files.split(",")
    view.load_layout(def_file, options, "sg13g2_picture")
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
try:
    shown = tuple(name + ".drawing" for name in layers.split(","))
except NameError:
    shown = ("Activ.drawing", "TopMetal2.drawing", "Metal5.drawing", "TopMetal1.drawing")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.name.startswith(shown)
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("text-visible", "false")

view.set_config("background-color", "#ffffff")
view.max_hier()
try:
    view.zoom_box(pya.DBox(*[float(value) for value in window.split(",")]))
except NameError:
    view.zoom_fit()
view.save_image(png_file, int(size), int(size))

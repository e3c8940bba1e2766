# Layout picture of the final GDS
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.add_missing_layers()
view.max_hier()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")

# Show metal and vias only, without outlines, pins and labels
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if node.source_layer in (100, 235) or node.source_datatype != 0 or node.source_layer < 18:
        node.visible = False
    layers.next()

# Size the picture to the die, 800 pixels wide
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = int(round(800 * box.height() / box.width()))
view.save_image(image_file, 800, height)
print("picture: wrote %s, 800 x %d" % (image_file, height))

# Layout picture of the placed design

import os

import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram7_256x32.lef"]

# Read the DEF with the kit's LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in lefs]
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()

# Show cell rails, macros, M5 straps and pins, and hide M6 to M9 and the M7 reservation
shown = ("OUTLINE ", "M1 ", "M4 ", "M5 ", "M3.PIN", "M4.PIN", "M5.PIN", "M6.PIN")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.startswith(shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1600, 840)
print("picture:", os.environ["PICTURE_PNG"])

# ============================================================================
# image.py
# PNG picture of a placed DEF, drawn by KLayout
# ============================================================================

# Run as: klayout -zz -r flow/image.py -rd def_file=DEF -rd png=PNG [-rd routed=1]

import glob
import os

import pya

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.join(lef_dir, name + ".lef") for name in ("fakeram7_256x256", "fakeram_256x128", "fakeram7_64x28")]
)
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_labels = False

# The fakeram LEFs name a foreign GDS cell, which is not read here: draw their
# LEF geometry instead.
config.macro_resolution_mode = 1

# Layer styles: frame colour, fill colour, KLayout dither pattern (1 is hollow)
styles = {
    "OUTLINE": (0x6f8fb4, 0x6f8fb4, 1),
    "M4.OBS": (0x404040, 0xa0a0a0, 0),
    "PLACEMENT_BLK": (0xd08a2c, 0xd08a2c, 9),
    "M8": (0xb03030, 0xb03030, 9),
    "M9": (0x7040a0, 0x7040a0, 9),
}

# A routed DEF is drawn with its signal layers in place of the cell outlines,
# which fill covers everywhere, and without the M8 and M9 mesh, which would
# cover the rest (-rd routed=1)
if globals().get("routed") == "1":
    for name in ("OUTLINE", "M8", "M9"):
        del styles[name]
    for name, colour in (("M2", 0x9fc5e8), ("M3", 0xb6d7a8), ("M4", 0xf9cb9c),
                         ("M5", 0xd5a6bd), ("M6", 0xffe599), ("M7", 0x76a5af)):
        styles[name] = (colour, colour, 0)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    name = props.source_name or props.name or ""
    style = styles.get(name)
    props.visible = style is not None
    if style:
        props.frame_color, props.fill_color, props.dither_pattern = style
        props.width = 1
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
# A routed picture is kept smaller, since its wires make the PNG large
if globals().get("routed") == "1":
    view.save_image(png, 1200, 960)
else:
    view.save_image(png, 1600, 1280)
print("image: wrote", png)

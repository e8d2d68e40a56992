# ============================================================================
# eco_image.py
# PNG picture of the patched region of an ECO
# ============================================================================

# Run as: klayout -zz -r scripts/eco_image.py -rd def_file=DEF -rd patch=PATCH_JSON
#         -rd nets=NET_LIST -rd png=PNG
#
# Base wiring is drawn faint, the new cells and the wires of the routed nets in
# strong colours, over the box of the new cells with a margin.

import glob
import json
import os
import sys

import pya


# klayout ends with status 0 on sys.exit with a message, so a failure prints
# its message and exits with status 1
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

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
config.produce_labels = False
config.net_property_name = "net"
config.instance_property_name = "inst"
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu

new_cells = {name for name, _ in json.load(open(patch))["cells_added"]}
routed = {line.strip() for line in open(nets) if line.strip()}

# ----------------------------------------------------------------------------
# Highlights
# ----------------------------------------------------------------------------

cell_layer = layout.layer(pya.LayerInfo(1000, 0, "NEW_CELLS"))
wire_layer = layout.layer(pya.LayerInfo(1001, 0, "ROUTED_NETS"))

box = pya.Box()
for inst in top.each_inst():
    name = inst.property("inst")
    if name in new_cells:
        top.shapes(cell_layer).insert(inst.bbox())
        box += inst.bbox()
if box.empty():
    fail("eco_image: no new cell found in " + def_file)

signal_layers = ("M2", "M3", "M4", "M5", "M6", "M7")
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in signal_layers:
        continue
    for shape in top.shapes(index).each():
        if shape.property("net") in routed:
            top.shapes(wire_layer).insert(shape)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

styles = {
    "M2": (0xd9e6f2, 0xd9e6f2, 0),
    "M3": (0xdcebd5, 0xdcebd5, 0),
    "M4": (0xf6e3d0, 0xf6e3d0, 0),
    "M5": (0xeedde6, 0xeedde6, 0),
    "M6": (0xfaf0cc, 0xfaf0cc, 0),
    "ROUTED_NETS": (0xc0392b, 0xc0392b, 0),
    "NEW_CELLS": (0x1f4e9c, 0x1f4e9c, 0),
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, True)
view.max_hier()

layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    name = props.source_name or props.name or ""
    style = styles.get(name.split("@")[0].strip())
    props.visible = style is not None
    if style:
        props.frame_color, props.fill_color, props.dither_pattern = style
        props.width = 1
    view.set_layer_properties(layers, props)
    layers.next()

margin = int(5.0 / dbu)
view.zoom_box(pya.DBox(box.enlarged(margin, margin)) * dbu)
view.save_image(png, 1200, 800)
print("eco_image: wrote", png)

# ============================================================================
# spare_image.py
# PNG picture of the spare cell grid over the die
# ============================================================================

# Run as: klayout -zz -r scripts/spare_image.py -rd def_file=DEF -rd patch=PATCH_JSON
#         -rd png=PNG
#
# Macros are drawn grey and the standard cells faint. Each spare group is a
# dark square around its cells, and the diamond of the grid's radius around
# its point outlines the area it serves. The run fails if the DEF holds no
# spare cell or the patch record no group.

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

RADIUS_UM = 17.0      # flow/spares.tcl, spare_radius_um
MARK_UM = 1.5         # growth of a group's box, so that it shows at die scale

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
config.instance_property_name = "inst"
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu

groups = json.load(open(patch)).get("spare_groups", [])
if not groups:
    fail("spare_image: " + patch + " records no spare group")

cell_layer = layout.layer(pya.LayerInfo(1000, 0, "CELLS"))
macro_layer = layout.layer(pya.LayerInfo(1001, 0, "MACROS"))
spare_layer = layout.layer(pya.LayerInfo(1002, 0, "SPARES"))
reach_layer = layout.layer(pya.LayerInfo(1003, 0, "REACH"))
die_layer = layout.layer(pya.LayerInfo(1004, 0, "DIE"))

group_boxes = {}
die = pya.Box()
for inst in top.each_inst():
    name = inst.property("inst") or ""
    box = inst.bbox()
    die += box
    if inst.cell.name.startswith("fakeram"):
        top.shapes(macro_layer).insert(box)
    elif name.startswith("spare_g"):
        group = name.split("_")[1]
        group_boxes[group] = group_boxes.get(group, pya.Box()) + box
    elif not inst.cell.name.startswith(("FILLER", "TAPCELL")):
        top.shapes(cell_layer).insert(box)
if not group_boxes:
    fail("spare_image: no spare cell found in " + def_file)
if len(group_boxes) != len(groups):
    fail("spare_image: %d groups in the DEF, %d in %s" % (len(group_boxes), len(groups), patch))

mark = int(MARK_UM / dbu)
for box in group_boxes.values():
    top.shapes(spare_layer).insert(box.enlarged(mark, mark))
radius = int(RADIUS_UM / dbu)
for group in groups:
    x, y = (int(value / dbu) for value in group["place"])
    diamond = pya.Region(pya.Polygon([pya.Point(x - radius, y), pya.Point(x, y + radius),
                                      pya.Point(x + radius, y), pya.Point(x, y - radius)]))
    top.shapes(reach_layer).insert(diamond & pya.Region(die))
top.shapes(die_layer).insert(pya.Path([die.p1, pya.Point(die.right, die.bottom), die.p2,
                                       pya.Point(die.left, die.top), die.p1], 0))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

styles = {
    "CELLS": (0xe4e4e4, 0xe4e4e4, 0),
    "MACROS": (0x9a9a9a, 0xc8c8c8, 0),
    "REACH": (0x6fa8dc, 0xffffff, 1),
    "SPARES": (0x1f4e9c, 0x1f4e9c, 0),
    "DIE": (0x000000, 0xffffff, 1),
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

view.zoom_box(pya.DBox(die.enlarged(int(2.0 / dbu), int(2.0 / dbu))) * dbu)
view.save_image(png, 900, 700)
print("spare_image: %d groups drawn to %s" % (len(group_boxes), png))

# ============================================================================
# gds.py
# GDS of the final DEF, streamed by KLayout
# ============================================================================

# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS

import glob
import os
import re
import sys

import pya


# klayout ends with status 0 on sys.exit with a message, so a failure prints
# its message and exits with status 1
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
design = "prase_ltm"

# The fakeram macros have no layout in the kit and stay empty cells
black_boxes = re.compile(r"^fakeram")

# ----------------------------------------------------------------------------
# Layer map and LEF
# ----------------------------------------------------------------------------

# The platform's .lyt names its LEF relative to the DEF's folder, and a DEF
# read from elsewhere then loses its vias with a warning only. The LEF paths
# are given in full here.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.join(lef_dir, name + ".lef") for name in ("fakeram7_256x256", "fakeram_256x128", "fakeram7_64x28")]
)
for path in config.lef_files:
    if not os.path.isfile(path):
        fail("gds: missing LEF " + path)
if not os.path.isfile(def_file):
    fail("gds: missing DEF " + def_file)

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cells keep their names and are filled from the kit's GDS, vias excepted
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "SRAM" not in path:
        layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not black_boxes.match(cell.name):
        print("gds: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("gds: orphan cell %s" % cell.name)
        errors += 1
if errors:
    fail("gds: %d errors, %s not written" % (errors, gds_file))

final.write(gds_file)
print("gds: wrote %s with %d cells" % (gds_file, final.cells()))

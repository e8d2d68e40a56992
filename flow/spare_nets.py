#!/usr/bin/env python3
# ============================================================================
# spare_nets.py
# Held nets whose wires cross the spare cells
# ============================================================================

# Usage: spare_nets.py DEF NETS LEF...
# The scan flop fills every M2 track of its row over 1.2 um with pins and
# obstructions, and XOR2 has M2 pins too, so a spare put where fill stood
# may lie under wires that the held-wire route cannot move. flow/spare_sites.py
# places the lines where the fewest nets cross them; every net whose M1 or M2
# wire still comes within the keep-out of a spare's M1 or M2 shape is added to
# the list NETS of nets to route, which already holds the tie nets.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_geometry as geometry  # noqa: E402

TOOL = "spare_nets"
KEEP_OUT = 36         # nm: twice the M1 and M2 minimum spacing, for end-of-line rules

if len(sys.argv) < 4:
    geometry.fail(TOOL, "usage: spare_nets.py DEF NETS LEF...")
def_path, nets_path = sys.argv[1:3]

sizes, shapes, vias = geometry.read_lefs(sys.argv[3:], TOOL)
text = open(def_path).read()
geometry.read_def_vias(text, vias)

# Spare shapes, grown by the keep-out
index = geometry.Index()
spares = 0
for name, master, x, y, orient in geometry.components(text):
    if not name.startswith("spare_g"):
        continue
    spares += 1
    for box in geometry.cell_shapes(master, x, y, orient, sizes, shapes, TOOL, KEEP_OUT):
        index.add(name, *box)
if not spares:
    geometry.fail(TOOL, "the DEF holds no spare cell")

# Held wires
wires, held = geometry.net_wires(text, vias, TOOL, skip=lambda name: name.startswith("spare_g"))
if not held:
    geometry.fail(TOOL, "the DEF has no routed net")
found = []
seen = set()
for net, layer, x0, y0, x1, y1 in wires:
    if net not in seen and index.hits(layer, x0, y0, x1, y1):
        seen.add(net)
        found.append(net)

listed = [line.strip() for line in open(nets_path) if line.strip()]
added = [name for name in found if name not in listed]
with open(nets_path, "a") as handle:
    handle.writelines(name + "\n" for name in added)
print(f"spare_nets: {spares} spares, {len(added)} of {held} held nets cross them and are routed again")
for name in added:
    print(f"spare_nets: {name}")

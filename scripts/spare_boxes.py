#!/usr/bin/env python3
# ============================================================================
# spare_boxes.py
# Boxes of the spare cells and tie nets
# ============================================================================

# Usage: spare_boxes.py DEF LEF... > BOXES
# Prints one line for each spare instance and each tie net: its name and its
# box in um (x0 y0 x1 y1). An instance's box is its place and its master's
# size. A tie net's box holds every point of its routed wires, and a tie net
# without wires fails, as does a DEF without spares.

import re
import sys


def fail(message):
    print(f"spare_boxes: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) < 3:
    fail("usage: spare_boxes.py DEF LEF...")

# Master sizes
sizes = {}
for lef in sys.argv[2:]:
    master = None
    for line in open(lef):
        fields = line.split()
        if fields[:1] == ["MACRO"]:
            master = fields[1]
        elif fields[:1] == ["SIZE"] and master:
            sizes[master] = (float(fields[1]), float(fields[3]))

# Sections of the DEF
units = None
section = None
statement = ""
instances = []
nets = {}
for line in open(sys.argv[1]):
    fields = line.split()
    if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        units = float(fields[3])
        continue
    if fields[:1] in (["COMPONENTS"], ["NETS"]):
        section = fields[0]
        continue
    if fields[:1] == ["END"]:
        section = None
        continue
    if section is None:
        continue
    statement += " " + line.strip()
    if not statement.rstrip().endswith(";"):
        continue
    text, statement = statement.strip(), ""
    name = text.split()[1] if text.startswith("-") else ""
    if not name.startswith("spare_"):
        continue
    if section == "COMPONENTS":
        match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            fail(f"cannot read the place of {name}")
        instances.append(match.groups())
    else:
        points = []
        last = [None, None]
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""):
            last = [last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)]
            points.append(tuple(last))
        nets[name] = points

if units is None:
    fail("the DEF gives no units")
if not instances:
    fail("the DEF holds no spare cell")

for name, master, x, y, orient in instances:
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = float(x) / units, float(y) / units
    print(f"{name} {x0:.3f} {y0:.3f} {x0 + width:.3f} {y0 + height:.3f}")

ties = {name: points for name, points in nets.items() if name.endswith("_tie")}
if not ties:
    fail("the DEF holds no tie net")
for name, points in sorted(ties.items()):
    if not points:
        fail(f"tie net {name} has no wire")
    xs = [point[0] / units for point in points]
    ys = [point[1] / units for point in points]
    print(f"{name} {min(xs):.3f} {min(ys):.3f} {max(xs):.3f} {max(ys):.3f}")

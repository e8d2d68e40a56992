#!/usr/bin/env python3
# ============================================================================
# clock_layers.py
# Routed clock wire length by layer
# ============================================================================

# Usage: clock_layers.py FINAL.def [REPORT.txt]
# Sums the routed wire of every net marked USE CLOCK in the DEF. Vias count no
# length. A statement that cannot be read stops the script with an error.

import re
import sys


def fail(message):
    print(f"clock_layers: FAIL: {message}")
    sys.exit(1)


if len(sys.argv) not in (2, 3):
    fail("usage: clock_layers.py FINAL.def [REPORT.txt]")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    fail(f"cannot read {sys.argv[1]}: {error}")

units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
if not units or not nets:
    fail("no UNITS or NETS section")
dbu = int(units.group(1))

lengths = {}
clock_nets = 0
for statement in nets.group(1).split(";"):
    if "+ USE CLOCK" not in statement:
        continue
    clock_nets += 1
    for route in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        route = route.split("+")[0]
        tokens = re.findall(r"\(|\)|[^\s()]+", route)
        if not tokens:
            fail(f"empty route in {statement.split()[1]}")
        layer = tokens[0]
        points = []
        position = 1
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                previous = tokens[position - 1]
                if previous not in ("RECT", "VIRTUAL"):
                    if len(values) not in (2, 3):
                        fail(f"unread point {values} in {statement.split()[1]}")
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                position = end + 1
            else:
                position += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] = lengths.get(layer, 0) + abs(x1 - x0) + abs(y1 - y0)

if clock_nets == 0 or not lengths:
    fail("no routed net marked USE CLOCK")
total = sum(lengths.values())
upper = sum(value for layer, value in lengths.items() if layer in ("M5", "M6", "M7", "M8", "M9"))
lines = [f"Clock wire of {clock_nets} nets in {sys.argv[1]}", ""]
for layer in sorted(lengths, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99):
    lines.append(f"{layer:6s} {lengths[layer] / dbu:10.1f} um  {100 * lengths[layer] / total:5.1f}%")
lines.append(f"{'total':6s} {total / dbu:10.1f} um")
lines.append(f"{'M5-M9':6s} {upper / dbu:10.1f} um  {100 * upper / total:5.1f}%")
report = "\n".join(lines)
print(report)
if len(sys.argv) == 3:
    open(sys.argv[2], "w").write(report + "\n")

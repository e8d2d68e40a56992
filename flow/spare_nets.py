#!/usr/bin/env python3
# ============================================================================
# spare_nets.py
# Held nets whose wires cross the spare cells
# ============================================================================

# Usage: spare_nets.py DEF NETS LEF...
# The scan flop fills every M2 track of its row over 1.2 um with pins and
# obstructions, and XOR2 has M2 pins too, so a spare put where fill stood
# lies under wires that the held-wire route cannot move. Every net whose M1 or
# M2 wire comes within the keep-out of a spare's M1 or M2 shape is added to
# the list NETS of nets to route, which already holds the tie nets. A search
# for places clear of the wires found none within 8 um for some flops.

import re
import sys

KEEP_OUT = 36         # nm: twice the M1 and M2 minimum spacing, for end-of-line rules
WIDTH = 18
BUCKET = 1000


def fail(message):
    print(f"spare_nets: FAIL: {message}")
    sys.exit(1)


if len(sys.argv) < 4:
    fail("usage: spare_nets.py DEF NETS LEF...")
def_path, nets_path = sys.argv[1:3]

# ----------------------------------------------------------------------------
# Library: M1 and M2 shapes of cells and vias
# ----------------------------------------------------------------------------

sizes = {}
shapes = {}
vias = {}
for lef in sys.argv[3:]:
    macro = via = layer = None
    for line in open(lef):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro, via, layer = fields[1], None, None
            shapes[macro] = []
        elif fields[0] == "VIA" and len(fields) >= 2 and macro is None:
            via, layer = fields[1], None
            vias[via] = []
        elif fields[0] == "END" and len(fields) >= 2 and fields[1] in (macro, via):
            macro = via = layer = None
        elif fields[0] == "SIZE" and macro:
            sizes[macro] = (round(float(fields[1]) * 1000), round(float(fields[3]) * 1000))
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT" and layer in ("M1", "M2") and (macro or via):
            box = tuple(round(float(value) * 1000) for value in fields[1:5])
            (shapes[macro] if macro else vias[via]).append((layer, *box))

text = open(def_path).read()
if "\nVIAS " in text:
    section = text[text.index("\nVIAS "):text.index("\nEND VIAS")]
    for statement in section.split(";"):
        match = re.search(r"- (\S+)", statement)
        if match:
            vias[match.group(1)] = [
                (layer, int(x0), int(y0), int(x1), int(y1))
                for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ RECT (M[12]) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]

# ----------------------------------------------------------------------------
# Spare shapes, by bucket
# ----------------------------------------------------------------------------

components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
buckets = {}
spares = 0
for name, master, x, y, orient in re.findall(
        r"- (spare_g\d+_\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
    if master not in sizes:
        fail(f"no LEF for {master}")
    spares += 1
    x, y = int(x), int(y)
    width, height = sizes[master]
    for layer, x0, y0, x1, y1 in shapes[master]:
        if orient == "FS":
            y0, y1 = height - y1, height - y0
        elif orient != "N":
            fail(f"orientation {orient} of {name} is not handled")
        box = (x + x0 - KEEP_OUT, y + y0 - KEEP_OUT, x + x1 + KEEP_OUT, y + y1 + KEEP_OUT)
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                buckets.setdefault((layer, bx, by), []).append(box)
if not spares:
    fail("the DEF holds no spare cell")


def crosses(layer, x0, y0, x1, y1):
    for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
        for by in range(y0 // BUCKET, y1 // BUCKET + 1):
            for sx0, sy0, sx1, sy1 in buckets.get((layer, bx, by), ()):
                if sx0 < x1 and sx1 > x0 and sy0 < y1 and sy1 > y0:
                    return True
    return False


# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
held = 0
found = []
for entry in nets.split("\n    - ")[1:]:
    name = entry.split(None, 1)[0]
    if name.startswith("spare_g") or "+ ROUTED" not in entry:
        continue
    held += 1
    hit = False
    for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        tail = []
        last = (None, None)
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                if tail and tail[-1] == "RECT":
                    tail.append(values)
                    continue
                if len(values) < 2:
                    fail(f"unreadable point in net {name}")
                last = (last[0] if values[0] == "*" else int(values[0]),
                        last[1] if values[1] == "*" else int(values[1]))
                points.append(last)
            else:
                tail.append(tokens[index])
                index += 1
        boxes = []
        if layer in ("M1", "M2"):
            for start, end in zip(points, points[1:]):
                boxes.append((layer, min(start[0], end[0]) - WIDTH // 2, min(start[1], end[1]) - WIDTH // 2,
                              max(start[0], end[0]) + WIDTH // 2, max(start[1], end[1]) + WIDTH // 2))
            if "RECT" in tail and points:
                dx0, dy0, dx1, dy1 = (int(value) for value in tail[tail.index("RECT") + 1])
                boxes.append((layer, points[-1][0] + dx0, points[-1][1] + dy0,
                              points[-1][0] + dx1, points[-1][1] + dy1))
        names = [token for token in tail if isinstance(token, str) and token in vias]
        if names and points:
            x, y = points[-1]
            boxes += [(via_layer, x + vx0, y + vy0, x + vx1, y + vy1) for via_layer, vx0, vy0, vx1, vy1 in vias[names[0]]]
        if any(crosses(*box) for box in boxes):
            hit = True
            break
    if hit:
        found.append(name)
if not held:
    fail("the DEF has no routed net")

listed = [line.strip() for line in open(nets_path) if line.strip()]
added = [name for name in found if name not in listed]
with open(nets_path, "a") as handle:
    handle.writelines(name + "\n" for name in added)
print(f"spare_nets: {spares} spares, {len(added)} of {held} held nets cross them and are routed again")
for name in added:
    print(f"spare_nets: {name}")

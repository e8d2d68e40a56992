#!/usr/bin/env python3
# ============================================================================
# spare_sites.py
# Free sites for the spare lines, where the fewest held wires cross them
# ============================================================================

# Usage: spare_sites.py REQUESTS OUT DEF LEF...
# Run by flow/eco_spares.tcl. REQUESTS holds, one a line:
#   origin X              site grid origin
#   site W                site width
#   budget B              largest Manhattan shift of a cell centre from its point
#   fill MASTER...        masters that are fill, whose sites count as free
#   segment X0 Y0 X1 Y1 ORIENT   free row area (blockages and macro keep-outs cut out)
#   line GROUP LINE X Y MASTER...  a line of cells for the point (X, Y)
# Each line, in the given order, takes the free place within the budget that
# the fewest held nets cross (an M1 or M2 wire, patch or via within the
# keep-out of the line's M1 or M2 shapes), then the one nearest the point.
# A line that finds no place within the budget looks two, four and eight
# times as far. OUT gets, one a line:
#   line GROUP LINE ROW_Y LEFT ORIENT CROSSINGS SHIFT [NET...]
# A line without a free place within the budget fails the run.

import bisect
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_geometry as geometry  # noqa: E402

TOOL = "spare_sites"
KEEP_OUT = 36         # nm: as flow/spare_nets.py

if len(sys.argv) < 5:
    geometry.fail(TOOL, "usage: spare_sites.py REQUESTS OUT DEF LEF...")
requests_path, out_path, def_path = sys.argv[1:4]

origin = site = budget = None
fill = set()
segments = []
lines = []
for number, line in enumerate(open(requests_path), 1):
    fields = line.split()
    if not fields:
        continue
    try:
        if fields[0] == "origin":
            origin = int(fields[1])
        elif fields[0] == "site":
            site = int(fields[1])
        elif fields[0] == "budget":
            budget = int(fields[1])
        elif fields[0] == "fill":
            fill.update(fields[1:])
        elif fields[0] == "segment":
            segments.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), fields[5]))
        elif fields[0] == "line":
            lines.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), fields[5:]))
        else:
            raise ValueError(fields[0])
    except (IndexError, ValueError) as error:
        geometry.fail(TOOL, f"{requests_path}:{number}: unreadable request ({error})")
if None in (origin, site, budget) or not fill or not segments or not lines:
    geometry.fail(TOOL, f"{requests_path} lacks origin, site, budget, fill, segments or lines")

sizes, shapes, vias = geometry.read_lefs(sys.argv[4:], TOOL)
text = open(def_path).read()
geometry.read_def_vias(text, vias)

# ----------------------------------------------------------------------------
# Occupied sites and held wires
# ----------------------------------------------------------------------------

rows = {}
for x0, y0, x1, y1, orient in segments:
    rows.setdefault(y0, []).append((x0, x1))
row_height = segments[0][3] - segments[0][1]
occupied = {y: [] for y in rows}
row_list = sorted(rows)
placed = 0
for name, master, x, y, orient in geometry.components(text):
    if master in fill:
        continue
    if master not in sizes:
        geometry.fail(TOOL, f"no LEF for {master} of {name}")
    width, height = sizes[master]
    placed += 1
    for k in range(bisect.bisect_right(row_list, y - row_height), bisect.bisect_left(row_list, y + height)):
        occupied[row_list[k]].append((x, x + width))
if not placed:
    geometry.fail(TOOL, "the DEF holds no placed cell")

wires, routed = geometry.net_wires(text, vias, TOOL)
if not routed:
    geometry.fail(TOOL, "the DEF has no routed net")
index = geometry.Index()
for net, layer, x0, y0, x1, y1 in wires:
    index.add(net, layer, x0, y0, x1, y1)


def free_gaps(row_y):
    """Free spans of a row: its segments less the occupied intervals."""
    taken = sorted(occupied[row_y])
    gaps = []
    for x0, x1 in rows[row_y]:
        start = x0
        for c0, c1 in taken:
            if c1 <= start or c0 >= x1:
                continue
            if c0 > start:
                gaps.append((start, c0))
            start = max(start, c1)
        if start < x1:
            gaps.append((start, x1))
    return gaps


orients = {y0: orient for x0, y0, x1, y1, orient in segments}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

results = []
for group, number, x, y, masters in lines:
    widths = []
    for master in masters:
        if master not in sizes:
            geometry.fail(TOOL, f"no LEF for {master}")
        widths.append(sizes[master][0])
    total = sum(widths)
    # A line that finds no place within the budget looks twice, four and eight
    # times as far; the
    # distance check of flow/eco_spares.tcl then judges the types it binds
    candidates = []
    for reach in (budget, 2 * budget, 4 * budget, 8 * budget):
        for row_y in rows:
            dy = abs(row_y + row_height // 2 - y)
            if dy > reach:
                continue
            for g0, g1 in free_gaps(row_y):
                if g1 - g0 < total:
                    continue
                first = origin + -(-(g0 - origin) // site) * site
                for left in range(first, g1 - total + 1, site):
                    offsets = [left + sum(widths[:k]) + widths[k] // 2 - x for k in range(len(widths))]
                    shift = max(abs(offset) for offset in offsets) + dy
                    if shift <= reach:
                        candidates.append((shift, row_y, left))
        if candidates:
            break
    if not candidates:
        geometry.fail(TOOL, f"line {number} of group {group} has no free place within {8 * budget} nm of ({x}, {y})")
    candidates.sort()

    best = None
    for shift, row_y, left in candidates:
        crossing = set()
        cursor = left
        for master, width in zip(masters, widths):
            for box in geometry.cell_shapes(master, cursor, row_y, orients[row_y], sizes, shapes, TOOL, KEEP_OUT):
                crossing |= index.hits(*box)
            cursor += width
        if best is None or len(crossing) < len(best[0]):
            best = (crossing, shift, row_y, left)
            if not crossing:
                break
    crossing, shift, row_y, left = best
    occupied[row_y].append((left, left + total))
    results.append((group, number, row_y, left, orients[row_y], len(crossing), shift, sorted(crossing)))

with open(out_path, "w") as handle:
    for group, number, row_y, left, orient, count, shift, nets in results:
        handle.write(f"line {group} {number} {row_y} {left} {orient} {count} {shift} {' '.join(nets)}\n")
crossed = sum(result[5] for result in results)
clear = sum(1 for result in results if not result[5])
print(f"spare_sites: {len(results)} lines placed, {clear} clear of held wires, {crossed} crossings by held nets")

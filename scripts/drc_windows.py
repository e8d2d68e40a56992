#!/usr/bin/env python3
# ============================================================================
# drc_windows.py
# Union of the DRC windows drawn by sign-off runs
# ============================================================================

# Usage: drc_windows.py COLUMNS ROWS [--boxes FILE] RUN_DIR...
# Each RUN_DIR is a sign-off output folder whose drc/ holds the window clips.
# With --boxes, only the windows that some box of FILE touches must have been
# drawn. Each line of FILE is a name and a box in um (x0 y0 x1 y1).
# A clip is placed in the grid of COLUMNS x ROWS windows over the die by the
# area that the bounding boxes of its layers cover in each window. Layers that
# reach well out of the window, such as straps, rails and macro outlines, are
# left out, and a clip without a clear window fails. Run with $PYTHON_EXE, which has klayout.

import glob
import os
import sys

import klayout.db as db


def fail(message):
    print(f"drc_windows: FAIL: {message}")
    sys.exit(1)


if len(sys.argv) < 4:
    fail("usage: drc_windows.py COLUMNS ROWS [--boxes FILE] RUN_DIR...")
columns, rows = int(sys.argv[1]), int(sys.argv[2])
arguments = sys.argv[3:]
boxes = None
if arguments[0] == "--boxes":
    if len(arguments) < 3:
        fail("--boxes needs a file and at least one run folder")
    boxes = []
    for number, line in enumerate(open(arguments[1]), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            boxes.append((fields[0], *[float(value) for value in fields[1:5]]))
        except ValueError:
            fail(f"{arguments[1]} line {number} is not a name and four numbers")
        if len(fields) != 5:
            fail(f"{arguments[1]} line {number} is not a name and four numbers")
    if not boxes:
        fail(f"{arguments[1]} holds no box")
    arguments = arguments[2:]
union = {}
die = None
for run in arguments:
    clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not clips:
        fail(f"no window clips in {run}/drc")
    drawn = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        if die is None:
            die = top.dbbox()
        width = die.width() / columns
        height = die.height() / rows
        votes = {}
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if box.empty() or box.width() > 1.5 * width or box.height() > 1.5 * height:
                continue
            for column in range(int((box.left - die.left) // width), int((box.right - die.left) // width) + 1):
                for row in range(int((box.bottom - die.bottom) // height), int((box.top - die.bottom) // height) + 1):
                    cell_box = db.DBox(die.left + column * width, die.bottom + row * height,
                                       die.left + (column + 1) * width, die.bottom + (row + 1) * height)
                    overlap = (cell_box & box)
                    if not overlap.empty():
                        votes[(column, row)] = votes.get((column, row), 0) + overlap.area()
        ranked = sorted(votes.items(), key=lambda item: -item[1])
        if not ranked:
            fail(f"{clip} has no small layer to place it by")
        if len(ranked) > 1 and ranked[1][1] > 0.67 * ranked[0][1]:
            fail(f"{clip} lies between windows {ranked[0][0]} and {ranked[1][0]}")
        cell = ranked[0][0]
        if not (0 <= cell[0] < columns and 0 <= cell[1] < rows):
            fail(f"{clip} lies outside the die")
        drawn.add(cell)
        union.setdefault(cell, []).append(os.path.basename(run.rstrip("/")))
    print(f"{run}: {len(clips)} clips, {len(drawn)} windows")
print(f"union: {len(union)} of {columns * rows} windows")
if boxes is None:
    missing = [(c, r) for c in range(columns) for r in range(rows) if (c, r) not in union]
    if missing:
        print("not drawn: " + " ".join(f"{c},{r}" for c, r in missing))
        sys.exit(1)
    print("every window was drawn at least once")
    sys.exit(0)

# Windows that the boxes touch
needed = {}
for name, x0, y0, x1, y1 in boxes:
    for column in range(int((x0 - die.left) // width), int((x1 - die.left) // width) + 1):
        for row in range(int((y0 - die.bottom) // height), int((y1 - die.bottom) // height) + 1):
            if 0 <= column < columns and 0 <= row < rows:
                needed.setdefault((column, row), []).append(name)
missing = sorted(cell for cell in needed if cell not in union)
print(f"boxes: {len(boxes)}, in {len(needed)} windows, {len(needed) - len(missing)} of them drawn")
for cell in sorted(needed):
    state = "drawn by " + ",".join(union[cell]) if cell in union else "not drawn"
    print(f"  window {cell[0]:2d},{cell[1]:2d}  {state:40s} {' '.join(sorted(set(needed[cell])))}")
if missing:
    print("not drawn: " + " ".join(f"{c},{r}" for c, r in missing))
    sys.exit(1)
print("every window that a box touches was drawn at least once")

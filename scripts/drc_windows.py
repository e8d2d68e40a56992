#!/usr/bin/env python3
# ============================================================================
# drc_windows.py
# Union of the DRC windows drawn by sign-off runs
# ============================================================================

# Usage: drc_windows.py COLUMNS ROWS RUN_DIR...
# Each RUN_DIR is a sign-off output folder whose drc/ holds the window clips.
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
    fail("usage: drc_windows.py COLUMNS ROWS RUN_DIR...")
columns, rows = int(sys.argv[1]), int(sys.argv[2])
union = {}
die = None
for run in sys.argv[3:]:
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
missing = [(c, r) for c in range(columns) for r in range(rows) if (c, r) not in union]
print(f"union: {len(union)} of {columns * rows} windows")
if missing:
    print("not drawn: " + " ".join(f"{c},{r}" for c, r in missing))
    sys.exit(1)
print("every window was drawn at least once")

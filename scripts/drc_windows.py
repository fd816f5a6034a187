#!/usr/bin/env python3
"""Windows of the sign-off's deck DRC runs"""
import argparse
import collections
import glob
import math
import os
import sys

import klayout.db as db

# Shapes smaller than this in both directions mark the window
SMALL_UM = 1.0


def window_of(path, pitch_x, pitch_y, columns, lines):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        raise ValueError(f"{path}: no top cell")
    # Count small shapes by window: the window's own hold nearly all of them,
    # and the one tap cell copied in for the latch-up rule only a few.
    counts = collections.Counter()
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape().dbbox().transformed(shapes.dtrans())
            if shape.width() < SMALL_UM and shape.height() < SMALL_UM:
                centre = shape.center()
                counts[math.floor(centre.x / pitch_x), math.floor(centre.y / pitch_y)] += 1
            shapes.next()
    if not counts:
        raise ValueError(f"{path}: no small shape to place the window by")
    (column, line), most = counts.most_common(1)[0]
    if not (0 <= column < columns and 0 <= line < lines):
        raise ValueError(f"{path}: window {column},{line} lies outside the die")
    if most < 0.5 * sum(counts.values()):
        raise ValueError(f"{path}: window {column},{line} holds only {most} of {sum(counts.values())} small shapes")
    return column, line


def main():
    parser = argparse.ArgumentParser(description="list the windows that deck DRC runs checked, and their union")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, default=10.0, help="window size of the draw, um")
    parser.add_argument("runs", nargs="+", metavar="NAME=DRC_FOLDER")
    args = parser.parse_args()
    columns, lines = math.ceil(args.die[0] / args.window), math.ceil(args.die[1] / args.window)
    pitch_x, pitch_y = args.die[0] / columns, args.die[1] / lines
    total = columns * lines
    union = set()
    status = 0
    for run in args.runs:
        name, _, folder = run.partition("=")
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print(f"drc_windows: FAIL {name}: no window files in {folder}")
            status = 1
            continue
        seen = set()
        for path in files:
            try:
                column, line = window_of(path, pitch_x, pitch_y, columns, lines)
            except (OSError, RuntimeError, ValueError) as error:
                print(f"drc_windows: FAIL {name}: {error}")
                status = 1
                continue
            seen.add((column, line))
        if len(seen) != len(files):
            print(f"drc_windows: FAIL {name}: {len(files)} files but {len(seen)} distinct windows")
            status = 1
        union |= seen
        print(f"drc_windows: {name}: {len(seen)} windows of {total}, {100 * len(seen) / total:.1f}% of the die")
        print(f"drc_windows: {name}: " + " ".join(f"{column},{line}" for column, line in sorted(seen)))
    print(f"drc_windows: union of {len(args.runs)} runs: {len(union)} windows of {total}, {100 * len(union) / total:.1f}% of the die")
    for line in reversed(range(lines)):
        print("drc_windows: " + "".join("#" if (column, line) in union else "." for column in range(columns)))
    return status


if __name__ == "__main__":
    sys.exit(main())

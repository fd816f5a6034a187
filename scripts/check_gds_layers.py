#!/usr/bin/env python3
"""Layer check of the final GDS"""

import argparse
import sys

import klayout.db as db

# GDS layers of the kit above M7: V7, M8, V8, M9, V9
ABOVE_M7 = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
M7_LAYER = 70
M7_DRAWN = (0, 251)
DIEAREA = (235, 0)


def say(text):
    print(f"check_gds_layers: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="No shape above M7 and none on a reserved M7 track.")
    parser.add_argument("gds")
    parser.add_argument("--offset", type=float, default=0.016, help="first reserved track, um from the die's left edge")
    parser.add_argument("--pitch", type=float, default=0.192, help="reserved track pitch, um")
    parser.add_argument("--width", type=float, default=0.032, help="M7 track width, um")
    parser.add_argument("--bad", help="write a copy with a planted fault here, then exit")
    parser.add_argument("--bad-kind", choices=("above", "reserved"), default="above",
                        help="the planted fault: one M8 shape, or one M7 shape on a reserved track")
    args = parser.parse_args()

    # Read the layout
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        say(f"FAIL cannot read {args.gds}: {error}")
        return 1
    top = layout.top_cell()
    if top is None:
        say(f"FAIL {args.gds} has no top cell")
        return 1

    # Find the die's lower-left corner
    die_index = layout.find_layer(db.LayerInfo(*DIEAREA))
    die = top.dbbox_per_layer(die_index) if die_index is not None else db.DBox()
    if die.empty():
        die = top.dbbox()
        say(f"no DIEAREA shape, taking the layout's box {die}")
    say(f"top cell {top.name}, die {die.left:.3f} {die.bottom:.3f} {die.right:.3f} {die.top:.3f} um")

    # Plant the faults for the failing demonstration
    if args.bad:
        if args.bad_kind == "above":
            m8 = layout.layer(80, 0)
            top.shapes(m8).insert(db.DBox(die.left + 10, die.bottom + 10, die.left + 11, die.bottom + 11))
            say(f"wrote {args.bad} with one M8 shape")
        else:
            m7 = layout.layer(M7_LAYER, 0)
            x = die.left + args.offset
            top.shapes(m7).insert(db.DBox(x - args.width / 2, die.bottom + 20, x + args.width / 2, die.bottom + 21))
            say(f"wrote {args.bad} with one M7 shape on the first reserved track")
        layout.write(args.bad)
        return 0

    failures = 0

    # Count shapes above M7
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        if info.layer in ABOVE_M7:
            count = sum(1 for _ in top.begin_shapes_rec(info_index))
            if count:
                say(f"FAIL {count} shapes on {ABOVE_M7[info.layer]} ({info.layer}/{info.datatype})")
                failures += 1
    if not failures:
        say("pass  no shape above M7")

    # Count M7 shapes that touch a reserved track
    metal = db.Region()
    for datatype in M7_DRAWN:
        index = layout.find_layer(db.LayerInfo(M7_LAYER, datatype))
        if index is not None:
            metal.insert(top.begin_shapes_rec(index))
    tracks = db.Region()
    x = die.left + args.offset
    count = 0
    while x < die.right:
        tracks.insert(db.DBox(x - args.width / 2, die.bottom, x + args.width / 2, die.top).to_itype(layout.dbu))
        x += args.pitch
        count += 1
    touching = (metal & tracks).count()
    if touching:
        say(f"FAIL {touching} M7 shapes on the {count} reserved tracks")
        failures += 1
    else:
        say(f"pass  {metal.count()} M7 shapes, none on the {count} reserved tracks")

    say("all checks passed" if not failures else f"{failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""DEF with one pin moved"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="move one signal pin of a DEF along its edge, in place")
    parser.add_argument("def_file")
    parser.add_argument("--pin", help="the pin to move; default the first signal pin")
    parser.add_argument("--distance", type=float, default=0.096, help="um along the edge")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        print(f"move_pin: FAIL no units, die or PINS section in {args.def_file}")
        return 1
    die = [int(value) for value in die.groups()]

    # Find the pin's shape and location
    entry = re.compile(r"^    - (\S+) \+ NET [^;]*?\+ USE SIGNAL[^;]*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                       r"\s*\+ PLACED \( (-?\d+) (-?\d+) \) N ;", re.M)
    for match in entry.finditer(text, section.start(), section.end()):
        if args.pin is None or match.group(1) == args.pin:
            break
    else:
        print(f"move_pin: FAIL no placed signal pin {args.pin or ''} in {args.def_file}")
        return 1
    name = match.group(1)
    y0, y1 = int(match.group(3)), int(match.group(5))
    x, y = int(match.group(6)), int(match.group(7))

    # Shift it along the edge that it touches
    step = round(args.distance * int(units.group(1)))
    if y + y1 == die[3] or y + y0 == die[1]:
        moved = (x + step, y)
    else:
        moved = (x, y + step)
    start, end = match.span(6)[0], match.span(7)[1]
    text = text[:start] + f"{moved[0]} {moved[1]}" + text[end:]
    with open(args.def_file, "w") as handle:
        handle.write(text)
    print(f"move_pin: moved {name} from ({x} {y}) to ({moved[0]} {moved[1]}) in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Pin table of a layout"""

import argparse
import hashlib
import math
import re
import sys

EDGES = ("north", "south", "east", "west")


class TableError(Exception):
    pass


def statements(text, section):
    match = re.search(rf"^{section} (\d+) ;(.*?)^END {section}\s*$", text, re.S | re.M)
    if not match:
        raise TableError(f"no {section} section")
    body = [part.strip() for part in match.group(2).split(";")]
    body = [part for part in body if part]
    if len(body) != int(match.group(1)):
        raise TableError(f"{section} says {match.group(1)} entries, the section holds {len(body)}")
    return body


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-" or len(tokens) < 2:
        raise TableError(f"pin entry not understood: {statement[:80]}")
    pin = {"name": tokens[1], "shapes": [], "placed": None, "use": "SIGNAL", "ports": 0}
    i = 2
    while i < len(tokens):
        if tokens[i] != "+":
            raise TableError(f"{pin['name']}: unexpected '{tokens[i]}'")
        keyword = tokens[i + 1]
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[i + 2]
            i += 3
        elif keyword == "SPECIAL":
            i += 2
        elif keyword == "PORT":
            pin["ports"] += 1
            i += 2
        elif keyword == "LAYER":
            if tokens[i + 3] != "(" or tokens[i + 6] != ")" or tokens[i + 7] != "(" or tokens[i + 10] != ")":
                raise TableError(f"{pin['name']}: layer shape not understood")
            box = [int(tokens[i + 4]), int(tokens[i + 5]), int(tokens[i + 8]), int(tokens[i + 9])]
            pin["shapes"].append((tokens[i + 2], box))
            i += 11
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if tokens[i + 2] != "(" or tokens[i + 5] != ")":
                raise TableError(f"{pin['name']}: location not understood")
            pin["placed"] = (keyword, int(tokens[i + 3]), int(tokens[i + 4]), tokens[i + 6])
            i += 7
        else:
            raise TableError(f"{pin['name']}: keyword {keyword} not understood")
    return pin


def parse_macros(text, masters):
    macros = []
    for statement in statements(text, "COMPONENTS"):
        fields = statement.split()
        if len(fields) < 3 or fields[2] not in masters:
            continue
        if len(fields) != 10 or fields[3] != "+" or fields[4] not in ("FIXED", "PLACED", "FIRM") \
                or fields[5] != "(" or fields[8] != ")":
            raise TableError(f"macro {fields[1]}: placement not understood")
        macros.append([fields[1], fields[2], fields[4], int(fields[6]), int(fields[7]), fields[9]])
    for master in masters:
        if not any(macro[1] == master for macro in macros):
            raise TableError(f"no instance of macro {master}")
    return macros


def read_def(path, masters):
    with open(path, "rb") as handle:
        data = handle.read()
    digest = hashlib.sha256(data).hexdigest()
    text = data.decode()

    # Read the design, units and die
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not design or not units or not die:
        raise TableError("DESIGN, UNITS or a rectangular DIEAREA missing")
    die = [int(value) for value in die.groups()]

    # Take the core from the rows
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    if not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise TableError("rows missing or not single horizontal rows")
    heights = sorted({int(row[2]) for row in rows})
    if len(heights) < 2:
        raise TableError("fewer than two row heights")
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    first = min(rows, key=lambda row: (int(row[2]), int(row[1])))
    site = (first[0], int(first[5]), row_height, first[3])
    core = [min(int(row[1]) for row in rows), heights[0],
            max(int(row[1]) + int(row[4]) * int(row[5]) for row in rows), heights[-1] + row_height]

    # Collect the signal pins
    pins = []
    supplies = 0
    for statement in statements(text, "PINS"):
        pin = parse_pin(statement)
        if pin["use"] in ("POWER", "GROUND"):
            supplies += 1
            continue
        if pin["ports"] > 1 or len(pin["shapes"]) != 1 or pin["placed"] is None or "direction" not in pin:
            raise TableError(f"{pin['name']}: not one placed shape with a direction")
        _, x, y, orient = pin["placed"]
        if orient != "N":
            raise TableError(f"{pin['name']}: orientation {orient} not handled")
        layer, box = pin["shapes"][0]
        box = [box[0] + x, box[1] + y, box[2] + x, box[3] + y]
        touching = [edge for edge, on in zip(EDGES, (box[3] == die[3], box[1] == die[1], box[2] == die[2], box[0] == die[0])) if on]
        if len(touching) != 1:
            raise TableError(f"{pin['name']}: touches {len(touching)} die edges")
        pins.append({"name": pin["name"], "direction": pin["direction"], "layer": layer,
                     "edge": touching[0], "box": box})
    return {"digest": digest, "design": design.group(1), "units": int(units.group(1)), "die": die,
            "core": core, "site": site, "pins": pins, "supplies": supplies, "macros": parse_macros(text, masters)}


def write_table(layout, source, out, label):
    units = layout["units"]
    places = max(0, math.ceil(math.log10(units)))

    def microns(values):
        return [f"{value / units:.{places}f}" for value in values]

    lines = [
        f"# Pin table of {layout['design']}. Generated by scripts/pin_table.py (make pin-table); do not edit.",
        f"# Layout: {label}",
        f"# DEF: {source}, SHA-256 {layout['digest']}",
        "# Lengths in um. Columns of a pin: name, direction, layer, edge, x0, y0, x1, y1 of its shape.",
        "# Columns of a macro: instance, master, placement status, x, y, orientation.",
        "\t".join(["design", layout["design"]]),
        "\t".join(["units", str(units)]),
        "\t".join(["die"] + microns(layout["die"])),
        "\t".join(["core"] + microns(layout["core"])),
        "\t".join(["site", layout["site"][0]] + microns(layout["site"][1:3]) + [layout["site"][3]]),
    ]
    for name, master, status, x, y, orient in layout["macros"]:
        lines.append("\t".join(["macro", name, master, status] + microns([x, y]) + [orient]))
    for pin in layout["pins"]:
        lines.append("\t".join(["pin", pin["name"], pin["direction"], pin["layer"], pin["edge"]] + microns(pin["box"])))
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_table(path):
    table = {"pins": [], "macros": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "design" and len(fields) == 2:
                    table[kind] = fields[1]
                elif kind == "units" and len(fields) == 2:
                    table[kind] = int(fields[1])
                elif kind in ("die", "core") and len(fields) == 5:
                    table[kind] = [float(value) for value in fields[1:]]
                elif kind == "site" and len(fields) == 5:
                    table[kind] = (fields[1], float(fields[2]), float(fields[3]), fields[4])
                elif kind == "macro" and len(fields) == 7:
                    table["macros"].append(fields[1:4] + [float(fields[4]), float(fields[5]), fields[6]])
                elif kind == "pin" and len(fields) == 9 and fields[4] in EDGES:
                    table["pins"].append(fields[1:5] + [float(value) for value in fields[5:]])
                else:
                    raise ValueError
            except ValueError:
                raise TableError(f"{path}:{number}: line not understood")
    for key in ("design", "units", "die", "core", "site"):
        if key not in table:
            raise TableError(f"{path}: no {key} line")
    if not table["pins"]:
        raise TableError(f"{path}: no pins")
    return table


def write_start(table, out):
    units = table["units"]

    def dbu(value):
        return round(value * units)

    die = [dbu(value) for value in table["die"]]
    core = [dbu(value) for value in table["core"]]
    site, step, height, orient = table["site"]
    step, height = dbu(step), dbu(height)
    if (core[2] - core[0]) % step or (core[3] - core[1]) % height:
        raise TableError("core is not a whole number of sites and rows")
    lines = [
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
        f"DESIGN {table['design']} ;",
        f"UNITS DISTANCE MICRONS {units} ;",
        f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;",
    ]

    # Fill the core with rows of alternating orientation
    flipped = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}
    for index in range((core[3] - core[1]) // height):
        row_orient = orient if index % 2 == 0 else flipped[orient]
        lines.append(f"ROW ROW_{index} {site} {core[0]} {core[1] + index * height} {row_orient} "
                     f"DO {(core[2] - core[0]) // step} BY 1 STEP {step} 0 ;")

    # Place the macros
    lines.append(f"COMPONENTS {len(table['macros'])} ;")
    for name, master, status, x, y, macro_orient in table["macros"]:
        lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {macro_orient} ;")
    lines.append("END COMPONENTS")

    # Give every pin its net and its shape
    lines.append(f"PINS {len(table['pins'])} ;")
    for name, direction, layer, _, x0, y0, x1, y1 in table["pins"]:
        box = [dbu(value) for value in (x0, y0, x1, y1)]
        x = (box[0] + box[2]) // 2
        y = (box[1] + box[3]) // 2
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append("      + PORT")
        lines.append(f"        + LAYER {layer} ( {box[0] - x} {box[1] - y} ) ( {box[2] - x} {box[3] - y} )")
        lines.append(f"        + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(table['pins'])} ;")
    for name, *_ in table["pins"]:
        lines.append(f"    - {name} ( PIN {name} ) + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="pin table of a layout, and a start DEF from it")
    commands = parser.add_subparsers(dest="command", required=True)
    table_command = commands.add_parser("table", help="write the table from a DEF")
    table_command.add_argument("def_file")
    table_command.add_argument("--layout", required=True, help="the layout that the DEF is of")
    table_command.add_argument("--macros", nargs="+", required=True, help="masters of the macros to list")
    table_command.add_argument("--out", required=True)
    start_command = commands.add_parser("start", help="write a DEF with the outline, rows, macros and pins of a table")
    start_command.add_argument("table")
    start_command.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "table":
            print(f"pin_table: reading {args.def_file}")
            layout = read_def(args.def_file, args.macros)
            counts = {edge: sum(pin["edge"] == edge for pin in layout["pins"]) for edge in EDGES}
            print(f"pin_table: SHA-256 {layout['digest']}")
            print(f"pin_table: {len(layout['pins'])} signal pins ("
                  + ", ".join(f"{edge} {count}" for edge, count in counts.items())
                  + f"), {layout['supplies']} supply pins left out, {len(layout['macros'])} macros")
            write_table(layout, args.def_file.split("/")[-1], args.out, args.layout)
            print(f"pin_table: wrote {args.out}")
        else:
            table = read_table(args.table)
            write_start(table, args.out)
            print(f"pin_table: wrote {args.out} with {len(table['macros'])} macros and {len(table['pins'])} pins from {args.table}")
    except (TableError, OSError) as error:
        print(f"pin_table: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Power by group from the sign-off's instance power table

Reads power/instances.tsv of a sign-off run and prints the power of the
macros, the clock tree, the clock gates, the flops, the hold and repair
buffers, the port buffers, the scan enable tree and the rest of the logic.
With --cells it also writes the mean power of each cell type, which the
placed-design IR analysis (scripts/grid_ir.tcl) takes as its power input.
"""
import argparse
import collections
import csv
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def group(name, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "physical"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("SDF", "DFF", "ASYNC")):
        return "sequential"
    if re.match(r"(clkbuf|clk_core_|clk_reg_|clknet)", name):
        return "clock tree"
    if name.startswith(("hold", "holdbuf")) or cell.startswith("HB"):
        return "hold buffer"
    if name.startswith("port_buffer") or name.startswith(("input", "output")):
        return "port buffer"
    if name.startswith("scan_en_buffer"):
        return "scan enable tree"
    if re.match(r"(rebuffer|split|load_slew|wire|max_length|buf)", name) and cell.startswith(("BUF", "INV")):
        return "repair buffer"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--macro-mw", nargs="*", default=["fakeram_256x128=3.5", "fakeram_32x46=0.8"],
                        help="power added to each instance of a macro, as the sign-off adds it")
    parser.add_argument("--cells", help="write the mean power of each cell type to this file")
    args = parser.parse_args()

    added = {}
    for item in args.macro_mw:
        cell, value = item.split("=")
        added[cell] = float(value) * 1e-3
    groups = collections.defaultdict(lambda: [0, 0.0])
    cells = collections.defaultdict(lambda: [0, 0.0])
    with open(args.table) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != HEADER:
            print(f"power_groups: FAIL unexpected header in {args.table}: {header}")
            return 2
        for line_number, row in enumerate(reader, start=2):
            try:
                name, cell = row[0], row[1]
                total = float(row[5]) + added.get(cell, 0.0)
            except (IndexError, ValueError):
                print(f"power_groups: FAIL unparsed line {line_number} in {args.table}")
                return 2
            entry = groups[group(name, cell)]
            entry[0] += 1
            entry[1] += total
            cells[cell][0] += 1
            cells[cell][1] += total
    if not groups:
        print(f"power_groups: FAIL no instances in {args.table}")
        return 2
    grand = sum(power for _, power in groups.values())
    print(f"power_groups: {'group':18s} {'instances':>9s} {'mW':>8s} {'share':>6s}")
    for name, (count, power) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"power_groups: {name:18s} {count:9d} {power * 1e3:8.2f} {100 * power / grand:5.1f}%")
    print(f"power_groups: {'all':18s} {sum(c for c, _ in groups.values()):9d} {grand * 1e3:8.2f}")
    if args.cells:
        with open(args.cells, "w") as handle:
            handle.write("# Mean power of each cell type in watts, macros with their added power,\n")
            handle.write(f"# written by scripts/power_groups.py from {args.table}\n")
            handle.write("cell\tcount\tmean_w\n")
            for cell, (count, power) in sorted(cells.items()):
                handle.write(f"{cell}\t{count}\t{power / count:.6e}\n")
        print(f"power_groups: wrote {len(cells)} cell types to {args.cells}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

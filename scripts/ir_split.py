#!/usr/bin/env python3
"""Split of the placed-design IR drop"""

import argparse
import os
import sys

import numpy as np

RAILS = {"VDD": 0.7, "VSS": 0.0}
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# The voltage file gives volts to 1 uV, so a sum of three values may differ
# from the whole by 3 uV at a pin that the solver holds to one node.
NODE_TOLERANCE_MV = 0.005


class InputError(Exception):
    pass


def say(text):
    print(f"ir_split: {text}", flush=True)


# Read one analysis run

def read_power(folder):
    path = os.path.join(folder, "power.tsv")
    if not os.path.isfile(path):
        raise InputError(f"no power table {path}")
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise InputError(f"unparsed line {number} in {path}")
            values[fields[0]] = fields[1]
    for key in ("current", "carried_mw", "macros_mw", "cells_mw", "box_mw", "box_scale"):
        if key not in values:
            raise InputError(f"no {key} in {path}")
    try:
        for key in ("carried_mw", "macros_mw", "cells_mw", "box_mw", "box_scale"):
            values[key] = float(values[key])
    except ValueError:
        raise InputError(f"unparsed value in {path}")
    return values


def read_voltages(folder, rail):
    path = os.path.join(folder, f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        raise InputError(f"no voltage file {path}")
    names = []
    drops = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != VOLTAGE_HEADER:
            raise InputError(f"unexpected header in {path}: {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6 or not line.endswith("\n"):
                raise InputError(f"unparsed line {number} in {path}")
            try:
                volts = float(fields[5])
            except ValueError:
                raise InputError(f"unparsed line {number} in {path}")
            names.append(f"{fields[0]} {fields[1]} {fields[3]} {fields[4]}")
            drops.append(1e3 * (RAILS[rail] - volts if rail == "VDD" else volts))
    if not names:
        raise InputError(f"no pin voltages in {path}")
    order = np.argsort(names)
    return np.array(names)[order], np.array(drops)[order]


def read_macros(folder):
    path = os.path.join(folder, "macros.tsv")
    if not os.path.isfile(path):
        raise InputError(f"no macro list {path}")
    macros = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not line.endswith("\n"):
                raise InputError(f"unparsed line {number} in {path}")
            macros[fields[0]] = fields[1]
    if not macros:
        raise InputError(f"no macros in {path}")
    return macros


def read_run(folder, current):
    power = read_power(folder)
    if power["current"] != current:
        raise InputError(f"{folder} carries the current of {power['current']}, not {current}")
    rails = {}
    for rail in RAILS:
        rails[rail] = read_voltages(folder, rail)
    return power, read_macros(folder), rails


def plain(name):
    return name.split()[0].replace("\\", "")


# Find the smallest cut that meets a target

def cut_for(total, removable, target):
    if total.max() <= target:
        return 0.0
    if (total - removable).max() > target:
        return None
    low, high = 0.0, 1.0
    for _ in range(60):
        middle = (low + high) / 2
        if (total - middle * removable).max() > target:
            low = middle
        else:
            high = middle
    return high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--all", required=True, help="run with every current")
    parser.add_argument("--macros", required=True, help="run with the macros' current alone")
    parser.add_argument("--cells", required=True, help="run with the standard cells' current alone")
    parser.add_argument("--region", action="append", default=[], metavar="NAME=FOLDER",
                        help="run with the standard cells alone and a box of them scaled down")
    parser.add_argument("--fall-mv", type=float, default=1.1, help="fall of the worst drop asked for")
    parser.add_argument("--limit-mv", type=float, default=18.9, help="worst drop asked for")
    parser.add_argument("--signoff-mv", action="append", default=[], metavar="RAIL=MV",
                        help="the sign-off's worst drop, for a fall in the same proportion")
    parser.add_argument("--rest", action="append", default=[], metavar="NAME",
                        help="also cut the standard cells outside this region")
    parser.add_argument("--tag-master", default="fakeram_32x46", help="cell of the tag macros")
    args = parser.parse_args()

    try:
        return split(args)
    except InputError as error:
        say(f"FAIL {error}")
        return 2


def split(args):
    signoff = {}
    for item in args.signoff_mv:
        rail, _, value = item.partition("=")
        if rail not in RAILS:
            raise InputError(f"--signoff-mv names no rail: {item}")
        try:
            signoff[rail] = float(value)
        except ValueError:
            raise InputError(f"--signoff-mv holds no number: {item}")
        if signoff[rail] <= args.limit_mv:
            raise InputError(f"--signoff-mv {item} is already within {args.limit_mv} mV")

    # Read the three runs
    whole_power, macro_list, whole = read_run(args.all, "all")
    macro_power, macro_list_2, macros = read_run(args.macros, "macros")
    cell_power, macro_list_3, cells = read_run(args.cells, "cells")
    say(f"read {args.all} ({whole_power['carried_mw']:.2f} mW), {args.macros} ({macro_power['carried_mw']:.2f} mW), "
        f"{args.cells} ({cell_power['carried_mw']:.2f} mW)")
    if macro_list_2 != macro_list or macro_list_3 != macro_list:
        raise InputError("the three runs list different macros")
    if abs(macro_power["carried_mw"] + cell_power["carried_mw"] - whole_power["carried_mw"]) > 0.01:
        raise InputError("the macros' and the cells' power do not add up to the whole")
    if whole_power["box_scale"] != 1.0 or cell_power["box_scale"] != 1.0:
        raise InputError("the whole and the cells' run must scale no box")
    tags = sorted(name for name, master in macro_list.items() if master == args.tag_master)
    if not tags:
        raise InputError(f"no macro of {args.tag_master} in {args.all}")
    regions = []
    for name in args.rest:
        if not any(item.partition("=")[0] == name for item in args.region):
            raise InputError(f"--rest {name} names no region")
    for item in args.region:
        name, _, folder = item.partition("=")
        if not name or not folder:
            raise InputError(f"--region is not NAME=FOLDER: {item}")
        power, region_macros, rails = read_run(folder, "cells")
        if power["box_scale"] >= 1.0:
            raise InputError(f"{folder} scales its box by {power['box_scale']}, so it removes no current")
        if region_macros != macro_list:
            raise InputError(f"{folder} lists other macros than {args.all}")
        if abs(power["cells_mw"] + (1 - power["box_scale"]) * power["box_mw"] - cell_power["cells_mw"]) > 0.01:
            raise InputError(f"{folder} does not start from the cells' run's power")
        regions.append((name, power, rails))

    failed = False
    for rail in RAILS:
        names, total = whole[rail]
        for label, run in (("macros", macros), ("cells", cells)):
            if not np.array_equal(run[rail][0], names):
                raise InputError(f"{rail} pins of the {label} run differ from those of the whole")
        macro = macros[rail][1]
        cell = cells[rail][1]
        instances = [name.split()[0] for name in names]
        is_macro = np.array([instance in macro_list for instance in instances])

        # Check that the parts add up where a pin is one node
        residual = total - macro - cell
        worst_residual = np.abs(residual[~is_macro]).max()
        verdict = "ok" if worst_residual <= NODE_TOLERANCE_MV else "FAIL"
        failed |= verdict == "FAIL"
        say(f"{rail} largest difference between the whole and macros plus cells {worst_residual:.4f} mV "
            f"at {np.count_nonzero(~is_macro)} standard-cell pins, against {NODE_TOLERANCE_MV} mV: {verdict}")
        say(f"{rail} macro pins read the sum of their parts higher than the whole by up to "
            f"{-residual[is_macro].min():.3f} mV, since a macro's voltage is taken over its own nodes")

        # Split the worst pin and each tag macro
        # A macro's cells part lies between the whole less its macros part and
        # the cells part read alone.
        worst = int(total.argmax())
        rows = [worst] + [int(index) for index in np.flatnonzero([instance in tags for instance in instances])]
        say(f"{rail} {'pin':38s} {'whole':>7s} {'macros':>7s} {'cells':>7s} {'excess':>7s} {'cells share':>14s}")
        for index in rows:
            low = total[index] - macro[index]
            high = cell[index]
            share = f"{100 * low / total[index]:.1f}-{100 * high / total[index]:.1f}%" if is_macro[index] \
                else f"{100 * high / total[index]:.1f}%"
            label = plain(names[index])
            say(f"{rail} {label[:38]:38s} {total[index]:7.2f} {macro[index]:7.2f} {cell[index]:7.2f} "
                f"{-residual[index]:7.3f} {share:>14s}")

        # Cut the cells' current
        targets = [(f"fall {args.fall_mv} mV", total.max() - args.fall_mv),
                   (f"reach {args.limit_mv} mV", args.limit_mv)]
        if rail in signoff:
            share = args.limit_mv / signoff[rail]
            targets.append((f"fall as {signoff[rail]} to {args.limit_mv} mV", total.max() * share))
        cuts = [("all standard cells, uniform", cell_power["cells_mw"], cell)]
        for name, power, rails in regions:
            if not np.array_equal(rails[rail][0], names):
                raise InputError(f"{rail} pins of region {name} differ from those of the whole")
            region = (cell - rails[rail][1]) / (1 - power["box_scale"])
            if (region[~is_macro] < -NODE_TOLERANCE_MV).any():
                raise InputError(f"{rail} drop rises at some pin when region {name} loses current")
            cuts.append((name, power["box_mw"], region))
            if name in args.rest:
                cuts.append((f"all but {name}", cell_power["cells_mw"] - power["box_mw"], cell - region))
        say(f"{rail} worst {total.max():.2f} mV at {plain(names[worst])}; drop of each region's cells at that pin, "
            f"and the least cut of them for each target over every pin (linear estimate)")
        say(f"{rail} {'region':30s} {'mW':>6s} {'mV':>6s} {'mV/mW':>6s}   "
            + "   ".join(f"{label}: mW (share)" for label, _ in targets))
        for name, region_mw, region in cuts:
            parts = []
            for label, target in targets:
                fraction = cut_for(total, region, target)
                parts.append("not reached" if fraction is None else f"{fraction * region_mw:.2f} ({100 * fraction:.0f}%)")
            sensitivity = region[worst] / region_mw if region_mw > 0 else float("nan")
            say(f"{rail} {name[:30]:30s} {region_mw:6.2f} {region[worst]:6.2f} {sensitivity:6.3f}   "
                + "   ".join(parts))

    if failed:
        say("FAIL the parts do not add up to the whole")
        return 1
    say("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

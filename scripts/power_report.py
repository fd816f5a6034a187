#!/usr/bin/env python3
"""Power report of a sign-off run"""

import argparse
import collections
import json
import os
import re
import statistics
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_groups  # noqa: E402

NETS_HEADER = ["clock", "net", "driver", "driver_cell", "level", "gate", "depth", "x", "y", "flops", "macros",
               "gates", "buffers", "others", "pin_ff", "wire_ff", "flop_pin_ff", "macro_pin_ff", "gate_pin_ff",
               "buffer_pin_ff", "other_pin_ff"]
SINKS_HEADER = ["clock", "sink", "cell", "kind", "output", "gate", "driver", "x", "y"]
SIZES_HEADER = ["case", "level", "cells", "internal_w", "switching_w", "leakage_w", "total_w", "worst_slew_ps",
                 "mean_slew_ps"]
ACTIVITY_LINE = re.compile(r'^set "((?:[^"\\]|\\.)*)" \{(\S+) (\S+)\}$')
LEVEL_ORDER = ["trunk", "tap", "branch", "gate", "copy", "leaf", "gated branch", "gated leaf"]

# A gate enabled in at least this share of its cycles counts as mostly on
MOSTLY_ON = 0.8

# Least register width of a lower gating threshold
FEW_BITS = 4

# Leaf sizes of the sink distribution
FEW_SINKS = 5
MANY_SINKS = 15


class InputError(Exception):
    pass


def say(text):
    print(f"power_report: {text}", flush=True)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


# Read the inputs

def check_end(path):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        if handle.tell() == 0:
            raise InputError(f"{path} is empty")
        handle.seek(-1, os.SEEK_END)
        if handle.read(1) != b"\n":
            raise InputError(f"{path} ends mid-line")


def read_tsv(path, header):
    check_end(path)
    rows = []
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise InputError(f"{path}: unexpected header {first}")
        for line_number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path} line {line_number}: {len(fields)} fields, not {len(header)}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        raise InputError(f"{path} holds no rows")
    return rows


def read_instances(path, added):
    rows = read_tsv(path, power_groups.HEADER)
    table = {}
    for line_number, row in enumerate(rows, start=2):
        where = f"{path} line {line_number}"
        values = [number(row[key], where) for key in power_groups.HEADER[2:]]
        table[row["instance"]] = {"cell": row["cell"], "internal": values[0], "switching": values[1],
                                  "leakage": values[2], "timer": values[3],
                                  "total": values[3] + added.get(row["cell"], 0.0)}
    return table


def read_activity(path):
    check_end(path)
    rates = {}
    ended = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                # Take what follows the table as the annotation code that the power check sources
                if rates:
                    ended = True
                continue
            match = ACTIVITY_LINE.match(line)
            if not match or ended:
                raise InputError(f"{path} line {line_number}: unparsed activity line")
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            if not key.startswith("::so::activity(") or not key.endswith(")"):
                raise InputError(f"{path} line {line_number}: not an activity entry")
            where = f"{path} line {line_number}"
            rates[key[len("::so::activity("):-1]] = (number(match.group(2), where), number(match.group(3), where))
    if not rates:
        raise InputError(f"{path} holds no activity")
    return rates


def read_workload(path):
    check_end(path)
    with open(path) as handle:
        text = handle.read()
    clocks = re.findall(r"^SIGNOFF clock (\S+) (\S+) (\d+)$", text, re.M)
    if not clocks:
        raise InputError(f"{path} names no clock of the workload")
    return {name: (number(period, path), int(cycles)) for name, period, cycles in clocks}


def read_total(path):
    """The run's power figure, or None while the run has not written its report"""
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        try:
            figures = json.load(handle).get("figures", {})
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}") from None
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise InputError(f"{path} has no figure power_mw")
    return figures["power_mw"]


# Sort the clock nets into levels

def level_of(net):
    level = net["level"]
    if level == "buffer":
        level = "leaf" if int(net["flops"]) else "branch"
        if net["gate"] != "-":
            level = "gated " + level
    return level


def histogram(cells):
    counts = collections.Counter(cells)
    return ", ".join(f"{cell.replace('_ASAP7_75t', '')} {count}" for cell, count in counts.most_common())


def bins(values, edges):
    lows = [None] + edges
    highs = edges + [None]
    counts = []
    for low, high in zip(lows, highs):
        counts.append(sum(1 for value in values if (low is None or value >= low) and (high is None or value < high)))
    return counts


def rtl_group(instance):
    name = re.sub(r"\$_.*$", "", instance)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]\.", "[*].", name)


def tree_gates(tree):
    return [net for net in tree.values() if net["level"] == "gate"]


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines) + "\n"


def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run with power/ and activity/")
    parser.add_argument("--levels", required=True, help="folder with clock_nets.tsv and clock_sinks.tsv of the layout")
    parser.add_argument("--sizes", required=True, help="folder with sizes.tsv and layout_cells.tsv of the same layout")
    parser.add_argument("--out", required=True, help="folder for the report and its tables")
    parser.add_argument("--macro-mw", nargs="*", default=["fakeram_256x128=3.5", "fakeram_32x46=0.8"],
                        help="power added to each instance of a macro, as the sign-off adds it")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    added = {}
    for item in args.macro_mw:
        cell, value = item.split("=")
        added[cell] = float(value) * 1e-3

    # Read every input before any figure
    try:
        say(f"reading {args.signoff}")
        instances = read_instances(os.path.join(args.signoff, "power", "instances.tsv"), added)
        activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
        workload = read_workload(os.path.join(args.signoff, "activity", "run.log"))
        recorded = read_total(os.path.join(args.signoff, "report.json"))
        say(f"reading {args.levels}")
        nets = read_tsv(os.path.join(args.levels, "clock_nets.tsv"), NETS_HEADER)
        sinks = read_tsv(os.path.join(args.levels, "clock_sinks.tsv"), SINKS_HEADER)
        say(f"reading {args.sizes}")
        cases = read_tsv(os.path.join(args.sizes, "sizes.tsv"), SIZES_HEADER)
        session = read_tsv(os.path.join(args.sizes, "layout_cells.tsv"), ["instance", "cell", "total_w"])
    except (InputError, OSError) as error:
        say(f"FAIL {error}")
        return 2
    say(f"{len(instances)} instances, {len(activity)} pins with activity, {len(nets)} clock nets, {len(sinks)} sinks")

    faults = []
    if "clk_core" not in workload:
        say("FAIL the workload's log names no clk_core")
        return 2
    period_ns, cycles = workload["clk_core"]
    seconds = period_ns * cycles * 1e-9
    total = sum(entry["total"] for entry in instances.values())
    if recorded is None:
        say("the run has written no report.json yet, so the table's total is not compared with its figure")
    elif abs(total * 1e3 - recorded) > 0.0005 * recorded:
        faults.append(f"the table sums to {total * 1e3:.2f} mW and the run reports {recorded:.2f} mW")
    else:
        say(f"the table sums to the run's figure of {recorded:.2f} mW")

    def rate(pin):
        if pin not in activity:
            faults.append(f"no activity for {pin}")
            return 0.0
        return activity[pin][0]

    report = []

    # Power by group
    groups = collections.defaultdict(lambda: [0, 0.0])
    for name, entry in instances.items():
        group = groups[power_groups.group(name, entry["cell"])]
        group[0] += 1
        group[1] += entry["total"]
    report.append(table(f"Power by group, {total * 1e3:.2f} mW on {cycles} cycles of clk_core at {period_ns:g} ns",
                        ["group", "instances", "mW", "share"],
                        [[name, count, milliwatts(power), f"{100 * power / total:.1f}%"]
                         for name, (count, power) in sorted(groups.items(), key=lambda item: -item[1][1])]))

    # Clock tree by level
    tree = {}
    for net in nets:
        net["level"] = level_of(net)
        if net["driver"] != "port":
            if net["driver"] not in instances:
                faults.append(f"the clock cell {net['driver']} is not in the power table")
                continue
            tree[net["driver"]] = net
    levels = collections.OrderedDict()
    for clock in ("clk_core", "clk_reg"):
        for level in LEVEL_ORDER:
            members = [net for net in tree.values() if net["clock"] == clock and net["level"] == level]
            if members:
                levels[(clock, level)] = members
    if not any(float(net["wire_ff"]) > 0 for net in nets):
        faults.append("the clock walk carries no wire load, so it was run without the SPEF")
    unknown = sorted({net["level"] for net in tree.values()} - set(LEVEL_ORDER))
    if unknown:
        faults.append(f"clock nets of unknown level {unknown}")

    loads = ("wire", "flop", "macro", "gate", "buffer", "other")
    rows = []
    level_rows = []
    split = collections.defaultdict(float)
    for (clock, level), members in levels.items():
        internal = switching = pin_total = wire_total = 0.0
        parts = collections.defaultdict(float)
        for net in members:
            entry = instances[net["driver"]]
            internal += entry["internal"]
            switching += entry["switching"]
            pin, wire = float(net["pin_ff"]), float(net["wire_ff"])
            pin_total += pin
            wire_total += wire
            if pin + wire <= 0:
                faults.append(f"clock net {net['net']} has no load")
                continue

            # Share the switching power by capacitance
            # The timer's pin load and the Liberty sum of the load pins differ
            # by a few tenths of a fF, so the Liberty sums only divide the
            # timer's pin share among the kinds of load.
            liberty = sum(float(net[f"{key}_pin_ff"]) for key in loads[1:])
            parts["wire"] += entry["switching"] * wire / (pin + wire)
            for key in loads[1:]:
                share = float(net[f"{key}_pin_ff"]) / liberty if liberty > 0 else 0.0
                parts[key] += entry["switching"] * pin / (pin + wire) * share
        for key, watts in parts.items():
            split[key] += watts
        power = sum(instances[net["driver"]]["total"] for net in members)
        rows.append([clock, level, len(members), milliwatts(internal), milliwatts(switching), milliwatts(power),
                     f"{pin_total:.0f}", f"{wire_total:.0f}", histogram(net["driver_cell"] for net in members)])
        level_rows.append({"clock": clock, "level": level, "cells": len(members), "internal_mw": internal * 1e3,
                           "switching_mw": switching * 1e3, "total_mw": power * 1e3, "pin_ff": pin_total,
                           "wire_ff": wire_total, **{f"{key}_mw": parts[key] * 1e3 for key in loads}})
    tree_power = sum(instances[name]["total"] for name in tree)
    report.append(table(f"Clock tree by level, {len(tree)} cells, {tree_power * 1e3:.2f} mW",
                        ["clock", "level", "cells", "internal mW", "switching mW", "total mW", "pin fF", "wire fF",
                         "cells by size"], rows))
    switching_total = sum(split.values())
    names = {"wire": "wire", "flop": "flop clock pins", "macro": "macro clock pins", "gate": "clock gate clock pins",
             "buffer": "tree buffer inputs", "other": "other pins"}
    report.append(table(f"Switching power of the tree by load, {switching_total * 1e3:.2f} mW",
                        ["load", "mW", "share"],
                        [[names[key], milliwatts(split[key]), f"{100 * split[key] / switching_total:.1f}%"]
                         for key in loads]))
    ports = [net for net in nets if net["driver"] == "port"]
    report.append("Port nets, driven from outside the block and in no instance's power: "
                  + ", ".join(f"{net['net']} {float(net['pin_ff']):.1f} fF of pins and {float(net['wire_ff']):.1f} fF of wire"
                              for net in ports) + "\n")

    # Compare the tree with the groups of the power table
    outside = collections.Counter(power_groups.group(name, instances[name]["cell"]) for name in tree)
    inside = [name for name, entry in instances.items()
              if power_groups.group(name, entry["cell"]) in ("clock tree", "clock gate") and name not in tree]
    report.append("Tree cells by power group: " + ", ".join(f"{group} {count}" for group, count in outside.most_common())
                  + f"; cells of the clock groups that no clock net reaches: {len(inside)}"
                  + (f" ({', '.join(inside[:5])})" if inside else "") + "\n")

    # Sinks per leaf and fanout of the gates
    leaves = [net for net in tree.values() if net["level"] in ("leaf", "gated leaf")]
    direct = [net for net in tree.values() if net["level"] == "gate" and int(net["flops"]) and not int(net["buffers"])]
    buffered = [net for net in tree.values() if net["level"] == "gate" and int(net["buffers"])]
    macro_gates = [net for net in tree.values() if net["level"] == "gate" and int(net["macros"])]
    rows = []
    for clock, name, members in (
            ("clk_core", "leaf buffers above the gates", [net for net in leaves if net["level"] == "leaf" and net["clock"] == "clk_core"]),
            ("clk_core", "leaf buffers behind gates", [net for net in leaves if net["level"] == "gated leaf"]),
            ("clk_core", "gates that drive flops directly", direct),
            ("clk_reg", "leaf buffers", [net for net in leaves if net["clock"] == "clk_reg"])):
        counts = bins([int(net["flops"]) for net in members], [FEW_SINKS, MANY_SINKS + 1])
        sizes = [int(net["flops"]) for net in members]
        rows.append([clock, name, len(members), *counts, f"{statistics.mean(sizes):.1f}" if sizes else "-",
                     milliwatts(sum(instances[net["driver"]]["total"] for net in members))])
    report.append(table("Sinks per leaf", ["clock", "drivers", "count", f"under {FEW_SINKS}", f"{FEW_SINKS} to {MANY_SINKS}",
                                           f"over {MANY_SINKS}", "mean", "mW"], rows))
    branches = collections.defaultdict(list)
    for net in tree.values():
        if net["level"].startswith("gated"):
            branches[net["gate"]].append(net)
    single = [branches[net["driver"]][0] for net in buffered
              if len(branches[net["driver"]]) == 1 and branches[net["driver"]][0]["level"] == "gated leaf"]
    leaf_counts = collections.Counter(int(net["buffers"]) for net in buffered)
    report.append(table("Fanout of the clock gates", ["gates", "count"],
                        [["drive flops directly", len(direct)], ["drive one tree buffer", leaf_counts.get(1, 0)],
                         ["drive two or more tree buffers", sum(c for k, c in leaf_counts.items() if k > 1)],
                         ["drive a macro", len(macro_gates)],
                         ["drive flops and buffers", sum(1 for net in buffered if int(net["flops"]))],
                         ["whose whole branch is one leaf buffer", len(single)]]))
    sizes = [int(net["flops"]) for net in single]
    report.append(f"The single leaf buffers behind a gate drive {statistics.mean(sizes):.1f} flops on average "
                  f"({sum(1 for size in sizes if size < FEW_SINKS)} drive fewer than {FEW_SINKS}) and take "
                  f"{milliwatts(sum(instances[net['driver']]['total'] for net in single))} mW.\n" if sizes else
                  "No gate has a branch of one leaf buffer.\n")

    # Distance from each gate to the centroid of its flops
    by_gate = collections.defaultdict(list)
    for sink in sinks:
        if sink["kind"] == "flop" and sink["gate"] != "-":
            by_gate[sink["gate"]].append((float(sink["x"]), float(sink["y"])))
    distances = {}
    for name, points in by_gate.items():
        gate = tree.get(name)
        if gate is None:
            faults.append(f"the gate {name} drives no clock net of the walk")
            continue
        cx = sum(x for x, _ in points) / len(points)
        cy = sum(y for _, y in points) / len(points)
        distances[name] = abs(float(gate["x"]) - cx) + abs(float(gate["y"]) - cy)
    values = sorted(distances.values())
    if values:
        counts = bins(values, [5.0, 10.0, 20.0])
        report.append(table("Distance from each gate to the centroid of its flops (Manhattan, um)",
                            ["gates", "median", "90th percentile", "largest", "under 5", "5 to 10", "10 to 20", "over 20"],
                            [[len(values), f"{values[len(values) // 2]:.1f}", f"{values[int(0.9 * (len(values) - 1))]:.1f}",
                              f"{values[-1]:.1f}", *counts]]))

    # Clock edges and output toggles of each flop
    clock_rate = rate("clk_core")
    gate_enable = {}
    for name, net in tree.items():
        if net["level"] == "gate":
            clock_in = rate(f"{name}.CLK")
            gate_enable[name] = rate(f"{name}.GCLK") / clock_in if clock_in > 0 else 0.0
    flops = []
    over = 0
    for sink in sinks:
        if sink["kind"] != "flop":
            continue
        instance, pin = sink["sink"].rsplit("/", 1)
        edges = rate(f"{instance}.{pin}") / 2 * seconds
        toggles = rate(f"{instance}.{sink['output']}") * seconds
        data = rate(f"{instance}.D") * seconds
        if toggles > edges * 1.0001 + 1:
            over += 1
        entry = instances.get(instance)
        if entry is None:
            faults.append(f"the flop {instance} is not in the power table")
            continue
        flops.append({"instance": instance, "cell": sink["cell"], "clock": sink["clock"], "gate": sink["gate"],
                      "enable": gate_enable.get(sink["gate"], 1.0), "edges": edges, "toggles": toggles, "data": data,
                      "unchanged": max(0.0, edges - toggles), "internal": entry["internal"],
                      "group": rtl_group(instance), "enabled_register": "FFE" in instance})
    if over:
        faults.append(f"{over} flops toggle their output more often than their clock rises")
    if abs(clock_rate / 2 * seconds - cycles) > 0.01 * cycles:
        faults.append(f"clk_core toggles {clock_rate:.4g} times a second, which does not fit {cycles} cycles of {period_ns:g} ns")

    # Fit the internal energy of a clock edge and of an output toggle
    # The table gives each flop's internal power only as a whole, so a fit of
    # it over the clock edges, output toggles and D toggles of every flop of a
    # cell type splits it into an energy for each.
    energy = {}
    by_cell = collections.defaultdict(list)
    for flop in flops:
        by_cell[flop["cell"]].append(flop)
    for cell, members in by_cell.items():
        if len(members) < 20:
            continue
        terms = np.array([[flop["edges"], flop["toggles"], flop["data"]] for flop in members]) / seconds
        power = np.array([flop["internal"] for flop in members])
        solution, *_ = np.linalg.lstsq(terms, power, rcond=None)
        fitted = terms @ solution
        spread = float(np.sqrt(np.mean((power - fitted) ** 2)) / max(np.mean(power), 1e-30))
        energy[cell] = (solution, spread, len(members))
    if not energy:
        faults.append("no flop cell type has enough flops for the energy fit")
    common = max(energy, key=lambda cell: energy[cell][2]) if energy else None
    rows = [[cell.replace("_ASAP7_75t", ""), count, f"{solution[0] * 1e15:.2f}", f"{solution[1] * 1e15:.2f}",
             f"{solution[2] * 1e15:.2f}", f"{100 * spread:.1f}%"]
            for cell, (solution, spread, count) in sorted(energy.items(), key=lambda item: -item[1][2])]
    report.append(table("Internal energy of the flops, fitted per cell type (fJ)",
                        ["cell", "flops", "per clock edge", "per output toggle", "per D toggle", "rms misfit"], rows))
    for flop in flops:
        solution = energy.get(flop["cell"], energy.get(common, (np.zeros(3),)))[0]
        flop["edge_fj"] = solution[0] * 1e15
        flop["wasted_w"] = solution[0] * flop["unchanged"] / seconds

    # Clock-gate coverage
    gated = [flop for flop in flops if flop["gate"] != "-"]
    free = [flop for flop in flops if flop["gate"] == "-"]
    rows = []
    for name, members in (("behind a gate", gated), ("clocked free", free), ("all", flops)):
        member_edges = sum(flop["edges"] for flop in members)
        member_unchanged = sum(flop["unchanged"] for flop in members)
        rows.append([name, len(members), f"{member_edges / 1e6:.2f}",
                     f"{member_edges / (len(members) * cycles):.3f}" if members else "-",
                     f"{member_unchanged / 1e6:.2f}", f"{100 * member_unchanged / member_edges:.1f}%" if member_edges else "-",
                     milliwatts(sum(flop["wasted_w"] for flop in members))])
    report.append(table(f"Flop clock edges on {cycles:.0f} cycles",
                        ["flops", "count", "edges (M)", "edges per cycle", "unchanged (M)", "unchanged share",
                         "clock-pin mW of unchanged edges"], rows))
    values = [gate_enable[net["driver"]] for net in tree.values() if net["level"] == "gate" and not int(net["macros"])]
    counts = bins(values, [0.1, 0.25, 0.5, 0.8])
    report.append(table("Enable share of the flop clock gates", ["gates", "under 10%", "10 to 25%", "25 to 50%",
                                                                 "50 to 80%", "80% and more", "mean"],
                        [[len(values), *counts, f"{100 * statistics.mean(values):.1f}%" if values else "-"]]))

    # Largest register groups clocked free or behind a gate that is mostly on
    by_group = collections.defaultdict(list)
    for flop in flops:
        by_group[flop["group"]].append(flop)
    group_rows = []
    for name, members in by_group.items():
        member_edges = sum(flop["edges"] for flop in members)
        member_unchanged = sum(flop["unchanged"] for flop in members)
        free_count = sum(1 for flop in members if flop["gate"] == "-")
        gates = {flop["gate"] for flop in members if flop["gate"] != "-"}
        enable = (sum(flop["enable"] for flop in members if flop["gate"] != "-") / (len(members) - free_count)
                  if len(members) > free_count else None)
        group_rows.append({"group": name, "flops": len(members), "free": free_count, "gates": len(gates),
                           "enable": enable, "edges": member_edges, "unchanged": member_unchanged,
                           "wasted_w": sum(flop["wasted_w"] for flop in members),
                           "enabled_register": sum(1 for flop in members if flop["enabled_register"])})
    candidates = [row for row in group_rows if row["free"] == row["flops"] or (row["enable"] or 0) >= MOSTLY_ON]
    candidates.sort(key=lambda row: -row["wasted_w"])
    rows = [[row["group"], row["flops"], row["free"], row["gates"], "-" if row["enable"] is None else f"{100 * row['enable']:.0f}%",
             f"{100 * row['unchanged'] / row['edges']:.0f}%" if row["edges"] else "-", milliwatts(row["wasted_w"]),
             row["enabled_register"]] for row in candidates[:25]]
    report.append(table(f"Largest register groups clocked free or behind gates enabled {100 * MOSTLY_ON:.0f}% or more",
                        ["group", "flops", "free", "gates", "enable", "unchanged", "clock-pin mW of unchanged edges",
                         "with enable"], rows))

    # Compare the sizing session with the power table
    worst = (0.0, None)
    for line_number, row in enumerate(session, start=2):
        entry = instances.get(row["instance"])
        if entry is None:
            faults.append(f"the sizing session names {row['instance']}, which the power table lacks")
            continue
        table_w = entry["timer"]
        session_w = number(row["total_w"], f"layout_cells.tsv line {line_number}")
        gap = abs(session_w - table_w)
        if gap > worst[0]:
            worst = (gap, row["instance"])
    session_sum = sum(float(row["total_w"]) for row in session)
    table_sum = sum(instances[row["instance"]]["timer"] for row in session if row["instance"] in instances)
    if abs(session_sum - table_sum) > 0.02 * table_sum:
        faults.append(f"the sizing session gives {session_sum * 1e3:.2f} mW where the table gives {table_sum * 1e3:.2f} mW")
    by_case = collections.OrderedDict()
    for row in cases:
        by_case.setdefault(row["case"], {})[row["level"]] = row
    if "layout" not in by_case:
        faults.append("the sizing session has no case layout")
        by_case["layout"] = {}
    base = by_case["layout"]
    rows = []
    for case, levels_of_case in by_case.items():
        power = {level: float(row["total_w"]) for level, row in levels_of_case.items()}
        deltas = {level: power[level] - float(base.get(level, {}).get("total_w", 0.0)) for level in power}
        rows.append([case, milliwatts(sum(power.values())),
                     milliwatts(sum(float(row["total_w"]) for row in base.values()) - sum(power.values())),
                     ", ".join(f"{level} {delta * 1e3:+.2f}" for level, delta in deltas.items() if abs(delta) >= 5e-6) or "-",
                     levels_of_case.get("flop", {}).get("worst_slew_ps", "-"),
                     levels_of_case.get("gated leaf", {}).get("worst_slew_ps", "-")])
    report.append(table(f"Tree and flops at other cell sizes (sizing session {session_sum * 1e3:.2f} mW, power table "
                        f"{table_sum * 1e3:.2f} mW for the same cells, largest gap {worst[0] * 1e6:.2f} uW at {worst[1]})",
                        ["case", "mW", "saved mW", "change by level (mW)", "worst flop clock slew ps",
                         "worst gated leaf input slew ps"], rows))

    # Estimate the levers of clock-gate coverage
    # Each estimate counts the flops' clock-pin energy of unchanged edges
    # and the leaf power that they share, less what the new gates draw.
    frequency = clock_rate / 2
    gate_nets = [net for net in tree.values() if net["level"] == "gate" and not int(net["macros"])]
    gate_pin_watts = split["gate"] / len(tree_gates(tree))
    gate_cost = {}
    small = by_case.get("gates ICGx1", {})
    if small and "gate" in small and "branch" in base:
        # Take a new gate at the size synthesis chose, with the clock pin load
        # that is left on the branches when every gate has that size
        dropped = sum(float(base[level]["switching_w"]) - float(small[level]["switching_w"])
                      for level in ("trunk", "tap", "branch") if level in base and level in small)
        gate_cost = {"gate": float(small["gate"]["total_w"]) / len(gate_nets),
                     "pin": (split["gate"] - dropped) / len(tree_gates(tree))}
    else:
        faults.append("the sizing session has no case gates ICGx1 with the gate and branch levels")
    free_leaf = [net for net in tree.values() if net["level"] == "leaf" and net["clock"] == "clk_core"]
    leaf_per_flop = (sum(instances[net["driver"]]["total"] for net in free_leaf)
                     / max(1, sum(int(net["flops"]) for net in free_leaf)))
    # Count one new gate for each register by its RTL name
    # The enables themselves are not in the netlist's names, so a register
    # whose bits load on several enables needs more gates than this counts.
    by_register = collections.defaultdict(list)
    for flop in flops:
        if flop["gate"] == "-" and flop["clock"] == "clk_core" and flop["enabled_register"]:
            by_register[re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_.*$", "", flop["instance"]))].append(flop)
    rows = []
    for least in (FEW_BITS, 1):
        chosen = [members for members in by_register.values() if len(members) >= least]
        members = [flop for group in chosen for flop in group]
        if not members or not gate_cost:
            continue
        unchanged_share = sum(f["unchanged"] for f in members) / sum(f["edges"] for f in members)
        pins = sum(f["wasted_w"] for f in members)
        leaves = leaf_per_flop * len(members) * unchanged_share
        cost = len(chosen) * (gate_cost["gate"] + gate_cost["pin"])
        width = f"{least} bits or more" if least > 1 else "any width"
        rows.append([f"gate the free registers with an enable, {width}", len(members), len(chosen),
                     milliwatts(pins), milliwatts(leaves), milliwatts(cost), milliwatts(pins + leaves - cost)])
    for row in candidates[:5]:
        members = by_group[row["group"]]
        share = row["unchanged"] / row["edges"] if row["edges"] else 0.0
        leaves = leaf_per_flop * sum(1 for f in members if f["gate"] == "-") * share
        rows.append([f"gate {row['group']}", row["flops"], "-", milliwatts(row["wasted_w"]), milliwatts(leaves), "-",
                     milliwatts(row["wasted_w"] + leaves)])
    report.append(table("Clock-gate coverage, estimated savings at most (mW)",
                        ["lever", "flops", "new gates", "flop clock pins", "leaf share", "gate cost", "net"], rows))

    # Estimate the gates that are mostly on
    rows = []
    pin_watts = gate_pin_watts
    for floor in (0.99, 0.95, MOSTLY_ON):
        chosen = [net for net in gate_nets if gate_enable[net["driver"]] >= floor]
        own = sum(instances[net["driver"]]["total"] for net in chosen)
        behind = collections.defaultdict(float)
        for net in tree.values():
            if net["level"] in ("gated leaf", "gated branch"):
                behind[net["gate"]] += instances[net["driver"]]["total"]
        added = 0.0
        for net in chosen:
            enable = gate_enable[net["driver"]]
            count = sum(1 for flop in flops if flop["gate"] == net["driver"])
            edge = energy[common][0][0] if common else 0.0
            added += count * (1 - enable) * frequency * edge + behind[net["driver"]] * (1 / max(enable, 1e-9) - 1)
        small_net = len(chosen) * (gate_cost["gate"] + gate_cost["pin"]) - added if gate_cost else None
        rows.append([f"enabled {100 * floor:.0f}% or more", len(chosen), milliwatts(own), milliwatts(len(chosen) * pin_watts),
                     milliwatts(added), milliwatts(own + len(chosen) * pin_watts - added),
                     "-" if small_net is None else milliwatts(small_net)])
    report.append(table("Gates mostly on, taken out, estimated (mW)",
                        ["gates", "count", "gate power", "clock pin switching", "added edges", "net",
                         "net with ICGx1 gates"], rows))

    # Write the tables
    with open(os.path.join(args.out, "flops.tsv"), "w") as handle:
        handle.write("instance\tcell\tclock\tgate\tenable\tedges\ttoggles\tunchanged\tedge_fj\tgroup\n")
        for flop in flops:
            handle.write(f"{flop['instance']}\t{flop['cell']}\t{flop['clock']}\t{flop['gate']}\t{flop['enable']:.4f}\t"
                         f"{flop['edges']:.0f}\t{flop['toggles']:.0f}\t{flop['unchanged']:.0f}\t{flop['edge_fj']:.3f}\t{flop['group']}\n")
    flops_of = collections.Counter(flop["gate"] for flop in flops)
    with open(os.path.join(args.out, "gates.tsv"), "w") as handle:
        handle.write("gate\tcell\tenable\tflops\tbuffers\tdistance_um\tgate_mw\tbehind_mw\n")
        for net in gate_nets:
            name = net["driver"]
            behind = sum(instances[other["driver"]]["total"] for other in branches[name])
            distance = f"{distances[name]:.2f}" if name in distances else "-"
            handle.write(f"{name}\t{net['driver_cell']}\t{gate_enable[name]:.4f}\t{flops_of[name]}\t{len(branches[name])}\t"
                         f"{distance}\t{instances[name]['total'] * 1e3:.5f}\t{behind * 1e3:.5f}\n")
    with open(os.path.join(args.out, "groups.tsv"), "w") as handle:
        handle.write("group\tflops\tfree\tgates\tenable\tedges\tunchanged\twasted_mw\tenabled_register\n")
        for row in sorted(group_rows, key=lambda row: -row["wasted_w"]):
            enable = "-" if row["enable"] is None else f"{row['enable']:.4f}"
            handle.write(f"{row['group']}\t{row['flops']}\t{row['free']}\t{row['gates']}\t{enable}\t{row['edges']:.0f}\t"
                         f"{row['unchanged']:.0f}\t{row['wasted_w'] * 1e3:.4f}\t{row['enabled_register']}\n")
    with open(os.path.join(args.out, "levels.tsv"), "w") as handle:
        keys = list(level_rows[0]) if level_rows else []
        handle.write("\t".join(keys) + "\n")
        for row in level_rows:
            handle.write("\t".join(str(row[key]) if isinstance(row[key], (str, int)) else f"{row[key]:.4f}" for key in keys) + "\n")

    text = "\n".join(report)
    with open(os.path.join(args.out, "power_report.txt"), "w") as handle:
        handle.write(f"Power report of {args.signoff} on the clock walk of {args.levels}\n\n{text}")
        for fault in faults:
            handle.write(f"FAIL {fault}\n")
    print(text)
    if faults:
        for fault in sorted(set(faults))[:20]:
            say(f"FAIL {fault}")
        say(f"FAIL {len(faults)} faults")
        return 1
    say(f"wrote {os.path.join(args.out, 'power_report.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

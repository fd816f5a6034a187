#!/usr/bin/env python3
"""Late and early clock sinks by gate and leaf net"""

import argparse
import collections
import csv
import statistics
import sys
from pathlib import Path


def read_rows(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


def number(text):
    return None if text in ("NA", "") else float(text)


def read_session(folder):
    print(f"clock_sinks: reading {folder}", file=sys.stderr)
    tree = read_rows(folder / "tree.tsv")
    sinks = read_rows(folder / "sinks.tsv")
    if not tree or not sinks:
        sys.exit(f"clock_sinks: FAIL {folder} has no tree or no clock pins")
    for row in tree:
        row["pin"] = row["pin"].replace("\\", "")
        row["net"] = row["net"].replace("\\", "")
        row["inst"] = row["pin"].rsplit("/", 1)[0]
        for key in ("x", "y", "early", "late", "slew"):
            row[key] = number(row[key])
        row["arrival"] = None if row["early"] is None else (row["early"] + row["late"]) / 2
    return tree, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("session", type=Path, help="folder of a timing_gap session run with GAP_TREE=1")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--late", type=float, default=40.0, help="ps above the mean that counts as late")
    parser.add_argument("--early", type=float, default=20.0, help="ps below the mean that counts as early")
    parser.add_argument("--crowded", type=int, default=4, help="buffers on one net that count as crowded")
    parser.add_argument("--before", type=Path, help="session of the same design before the repair stage")
    args = parser.parse_args()

    # Read the tree and the clock pins
    tree, sinks = read_session(args.session)
    before = {}
    if args.before:
        before = {(row["pin"], row["direction"]): row for row in read_session(args.before)[0]}
    driver = {row["net"]: row for row in tree if row["direction"] == "out"}
    output_net = {row["inst"]: row["net"] for row in tree if row["direction"] == "out"}
    input_row = {}
    loads = collections.defaultdict(list)
    for row in tree:
        if row["direction"] == "in":
            loads[row["net"]].append(row)
            if row["pin"].endswith(("/A", "/CLK")):
                input_row.setdefault(row["inst"], row)
    by_pin = {row["pin"]: row for row in tree if row["direction"] == "in"}

    # Keep the flops of the clock, as the clock report counts them
    flops = []
    for sink in sinks:
        if sink["clock"] != args.clock:
            continue
        row = by_pin.get(sink["pin"])
        if row is None:
            sys.exit(f"clock_sinks: FAIL {sink['pin']} is not in the tree")
        if row["inst"] in output_net or row["master"].startswith("fakeram"):
            continue
        flops.append(row)
    arrivals = [row["arrival"] for row in flops]
    mean = statistics.fmean(arrivals)
    print(f"clock_sinks: {len(flops)} flops of {args.clock}, mean {mean:.1f} ps, min {min(arrivals):.1f}, "
          f"max {max(arrivals):.1f}, skew {max(arrivals) - min(arrivals):.1f}")

    # Walk from a net up to the first clock gate
    def gate_of(net):
        while net in driver:
            cell = driver[net]
            if cell["master"].startswith("ICG"):
                return cell
            above = input_row.get(cell["inst"])
            if above is None:
                return None
            net = above["net"]
        return None

    # Group the late and the early flops
    for label, chosen in (("late", [row for row in flops if row["arrival"] > mean + args.late]),
                          ("early", [row for row in flops if row["arrival"] < mean - args.early])):
        limit = f"more than {args.late:.0f} ps above" if label == "late" else f"more than {args.early:.0f} ps below"
        print(f"\n{len(chosen)} {label} flops, {limit} the mean")
        by_gate = collections.defaultdict(list)
        by_net = collections.defaultdict(list)
        for row in chosen:
            gate = gate_of(row["net"])
            by_gate[gate["inst"] if gate else "(no gate)"].append(row)
            by_net[row["net"]].append(row)
        print(f"{'gate':58s} {'flops':>5s} {'min':>7s} {'max':>7s} {'gate out':>8s} {'slew':>6s}")
        for name, rows in sorted(by_gate.items(), key=lambda item: -max(r["arrival"] for r in item[1])):
            gate_row = next((r for r in tree if r["inst"] == name and r["direction"] == "out"), None)
            gate_text = f"{gate_row['arrival']:8.1f} {gate_row['slew']:6.1f}" if gate_row else f"{'':8s} {'':6s}"
            values = [r["arrival"] for r in rows]
            print(f"{name:58s} {len(rows):5d} {min(values):7.1f} {max(values):7.1f} {gate_text}")
        print(f"\n{'leaf net':34s} {'driver':26s} {'cell':18s} {'flops':>9s} {'min':>7s} {'max':>7s} {'slew':>6s}")
        for name, rows in sorted(by_net.items(), key=lambda item: -max(r["arrival"] for r in item[1])):
            cell = driver[name]
            values = [r["arrival"] for r in rows]
            print(f"{name:34s} {cell['inst']:26s} {cell['master']:18s} {len(rows):4d} of {len(loads[name]):2d}"
                  f" {min(values):7.1f} {max(values):7.1f} {cell['slew']:6.1f}")

    # List the nets that drive several buffers with copies among them
    print(f"\nnets that drive split copies (at least {args.crowded} buffers or a clock gate's output)")
    print(f"{'net':28s} {'driver':44s} {'cell':18s} {'bufs':>4s} {'copies':>6s} {'slew':>6s} "
          f"{'in min':>7s} {'in max':>7s} {'in slew':>7s} {'flop min':>8s} {'flop max':>8s}"
          + (f" {'slew was':>8s} {'out was':>7s} {'out now':>7s} {'flop max was':>12s}" if before else ""))
    for name, cell in sorted(driver.items()):
        buffers = [row for row in loads[name] if row["inst"] in output_net]
        copies = [row for row in buffers if row["inst"].startswith("clock_split_copy")]
        if not copies or (len(buffers) < args.crowded and not cell["master"].startswith("ICG")):
            continue
        below = []
        for row in buffers:
            below += [r for r in loads[output_net[row["inst"]]] if r["inst"] not in output_net]
        gate = gate_of(name)
        earlier = ""
        if before:
            old = before.get((cell["pin"], "out"))
            old_flops = [before[(r["pin"], "in")]["arrival"] for r in below if (r["pin"], "in") in before]
            if old and old_flops:
                earlier = (f" {old['slew']:8.1f} {old['arrival']:7.1f} {cell['arrival']:7.1f} {max(old_flops):12.1f}")
        print(f"{name:28s} {cell['inst'] + ' under ' + (gate['inst'] if gate else '-'):44.44s} {cell['master']:18s} "
              f"{len(buffers):4d} {len(copies):6d} {cell['slew']:6.1f} "
              f"{min(r['arrival'] for r in buffers):7.1f} {max(r['arrival'] for r in buffers):7.1f} "
              f"{max(r['slew'] for r in buffers):7.1f} {min(r['arrival'] for r in below):8.1f} "
              f"{max(r['arrival'] for r in below):8.1f}{earlier}")
    print("clock_sinks: done", file=sys.stderr)


if __name__ == "__main__":
    main()

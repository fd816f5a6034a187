#!/usr/bin/env python3
"""Clock sinks by gate and parent net"""

import argparse
import collections
import statistics
import sys

COLUMNS = ["pin", "kind", "x", "y", "slow", "fast", "slew", "leaf_net", "leaf_driver", "leaf_cell",
           "parent_net", "parent_cell", "parent_loads", "gate"]


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"clock_groups: FAIL {path} has another header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or fields[1] not in ("flop", "macro"):
                sys.exit(f"clock_groups: FAIL unparsed line {number} of {path}")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in ("slow", "fast", "slew"):
                    row[key] = float(row[key])
            except ValueError:
                sys.exit(f"clock_groups: FAIL unparsed line {number} of {path}")
            rows[row["pin"]] = row
    if not rows:
        sys.exit(f"clock_groups: FAIL {path} holds no pin")
    return rows


def summary(rows):
    rows = list(rows)
    slow = [row["slow"] for row in rows]
    fast = [row["fast"] for row in rows]
    slews = [row["slew"] for row in rows if row["kind"] == "flop"] or [0.0]
    return (f"{len(rows):5d} pins, SS mean {statistics.mean(slow):6.1f} min {min(slow):6.1f} max {max(slow):6.1f}, "
            f"FF max {max(fast):6.1f}, flop slew max {max(slews):5.1f}")


def main():
    parser = argparse.ArgumentParser(description="Group the flop clock pins of clk_core by gate and parent net.")
    parser.add_argument("table", help="table of scripts/clock_sinks.tcl")
    parser.add_argument("--before", help="table of an earlier stage, to give each gate's change")
    parser.add_argument("--count", type=int, default=10, help="groups to list at each end")
    arguments = parser.parse_args()

    # Sum up the whole clock
    rows = read_table(arguments.table)
    print(f"clock_groups: all {summary(rows.values())}")
    slow = [row["slow"] for row in rows.values()]
    print(f"clock_groups: skew at SS {max(slow) - min(slow):.1f} ps")

    # List the latest and earliest groups
    for key in ("gate", "parent_net"):
        groups = collections.defaultdict(list)
        for row in rows.values():
            groups[row[key]].append(row)
        ordered = sorted(groups.items(), key=lambda item: max(row["slow"] for row in item[1]), reverse=True)
        for name, members in ordered[:arguments.count]:
            loads = f", {members[0]['parent_loads']} loads on {members[0]['parent_cell']}" if key == "parent_net" else ""
            print(f"clock_groups: late {key} {name}: {summary(members)}{loads}")
        ordered = sorted(groups.items(), key=lambda item: min(row["slow"] for row in item[1]))
        for name, members in ordered[:arguments.count]:
            print(f"clock_groups: early {key} {name}: {summary(members)}")

    # Compare each gate with the earlier stage
    if arguments.before:
        before = read_table(arguments.before)
        missing = [pin for pin in rows if pin not in before]
        if missing:
            sys.exit(f"clock_groups: FAIL {len(missing)} pins missing from {arguments.before}, first {missing[0]}")
        changes = collections.defaultdict(list)
        for pin, row in rows.items():
            changes[row["gate"]].append((row["slow"] - before[pin]["slow"], row["slow"], before[pin]["slow"]))
        ordered = sorted(changes.items(), key=lambda item: max(change[0] for change in item[1]), reverse=True)
        for name, members in ordered[:arguments.count]:
            print(f"clock_groups: change of gate {name}: {len(members)} pins, SS mean {statistics.mean(m[0] for m in members):+.1f}, "
                  f"most {max(m[0] for m in members):+.1f}, latest {max(m[2] for m in members):.1f} to {max(m[1] for m in members):.1f} ps")


if __name__ == "__main__":
    main()

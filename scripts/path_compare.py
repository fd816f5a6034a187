#!/usr/bin/env python3
"""Two reports of one path compared pin by pin"""

import argparse
import re
import sys
from pathlib import Path

PIN_LINE = re.compile(r"^\s*(?:(\d+)\s+([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)\s*$")
VALUE_LINE = re.compile(r"^\s+([-\d.]+)(?:\s+([-\d.]+))?\s+(?:[\^v]\s+)?([a-z].*?)\s*$")


def parse(path):
    """Lines of a full clock report: section, pin, net, cell, kind, delay, slew and load"""
    text = Path(path).read_text()
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    if not start:
        sys.exit(f"path_compare: FAIL no path in {path}")
    startpoint = start.group(1)
    section = "launch clock"
    lines = []
    extras = {}
    net = None
    arrival_seen = False
    for line in text.splitlines():
        match = PIN_LINE.match(line)
        if match:
            fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
            kind = "cell" if fanout is not None else "wire"
            lines.append({"section": section, "pin": pin, "cell": cell, "kind": kind, "net": net,
                          "delay": float(delay), "slew": float(slew), "cap": None if cap is None else float(cap)})
            if section == "launch clock" and pin.rsplit("/", 1)[0] == startpoint and pin.endswith("/CLK"):
                section = "data"
            continue
        match = NET_LINE.match(line)
        if match:
            net = match.group(1)
            continue
        match = VALUE_LINE.match(line)
        if match:
            delay, _, label = match.groups()
            if label.startswith("input external delay"):
                section = "data"
            if label.startswith("data arrival time"):
                section = "capture clock"
                arrival_seen = True
            if label in ("clock uncertainty", "clock reconvergence pessimism") or label.startswith("library"):
                extras[label] = float(delay)
    slack = re.search(r"^\s*([-\d.]+)\s+slack", text, re.M)
    if not arrival_seen or not slack:
        sys.exit(f"path_compare: FAIL {path} has no arrival or slack line")
    return {"startpoint": startpoint, "lines": lines, "extras": extras, "slack": float(slack.group(1))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    parser.add_argument("--labels", default="flow,signoff")
    parser.add_argument("--nets", action="store_true", help="print only the nets of the path, one a line")
    args = parser.parse_args()
    first_label, second_label = args.labels.split(",")
    first = parse(args.first)
    second = parse(args.second)

    if args.nets:
        print("\n".join(sorted({line["net"] for line in first["lines"] if line["net"]})))
        return

    # Pair the lines by section and pin
    keyed = {(line["section"], line["pin"]): line for line in second["lines"]}
    totals = {}
    print(f"{'section':14s} {'pin':56s} {'kind':4s} {first_label:>8s} {second_label:>8s} {'diff':>7s} "
          f"{'slew 1':>7s} {'slew 2':>7s} {'load 1':>7s} {'load 2':>7s}")
    unmatched = 0
    for line in first["lines"]:
        other = keyed.get((line["section"], line["pin"]))
        if other is None:
            unmatched += 1
            continue
        diff = other["delay"] - line["delay"]
        key = (line["section"], line["kind"])
        totals[key] = totals.get(key, 0.0) + diff
        loads = (f"{line['cap']:7.2f} {other['cap']:7.2f}" if line["cap"] is not None and other["cap"] is not None
                 else f"{'':7s} {'':7s}")
        print(f"{line['section']:14s} {line['pin'][:56]:56s} {line['kind']:4s} {line['delay']:8.2f} {other['delay']:8.2f} "
              f"{diff:7.2f} {line['slew']:7.2f} {other['slew']:7.2f} {loads}")
    if unmatched:
        print(f"path_compare: {unmatched} lines of the first report have no match in the second")

    # Sum each part of the path in both reports
    # A port's launch clock ends at the reference pin that the port budgets
    # name, which each session picks for itself, so the parts are summed in
    # full and not only over the pins that both reports hold.
    print()
    print(f"{'part':20s} {first_label:>8s} {second_label:>8s} {'diff':>7s} {'common pins':>11s}")
    for section in ("launch clock", "data", "capture clock"):
        for kind in ("wire", "cell"):
            sums = [sum(line["delay"] for line in report["lines"] if line["section"] == section and line["kind"] == kind)
                    for report in (first, second)]
            common = totals.get((section, kind), 0.0)
            print(f"{section + ' ' + kind:20s} {sums[0]:8.2f} {sums[1]:8.2f} {sums[1] - sums[0]:+7.2f} {common:+11.2f}")
    for report, label in ((first, first_label), (second, second_label)):
        ends = [line["pin"] for line in report["lines"] if line["section"] == "launch clock"]
        if ends:
            print(f"{label}: launch clock ends at {ends[-1]}")
    for label in sorted(set(first["extras"]) | set(second["extras"])):
        one = first["extras"].get(label)
        two = second["extras"].get(label)
        if one is not None and two is not None:
            print(f"{label:34s} {one:8.2f} {two:8.2f} {two - one:+7.2f} ps")
    print(f"{'slack':34s} {first['slack']:8.2f} {second['slack']:8.2f} {second['slack'] - first['slack']:+7.2f} ps")


if __name__ == "__main__":
    main()

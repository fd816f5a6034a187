#!/usr/bin/env python3
"""Parasitics and routing of chosen nets in SPEF and DEF files"""

import argparse
import collections
import re
import sys
from pathlib import Path


def plain(name):
    return name.replace("\\", "")


def spef_nets(path, wanted):
    """Total, ground and coupling capacitance in fF and resistance in ohm of each wanted net"""
    print(f"net_parasitics: reading {path}", file=sys.stderr)
    names = {}
    found = {}
    section = None
    net = None
    cap_scale = res_scale = 1.0
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                size, unit = line.split()[1:3]
                cap_scale = float(size) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                size, unit = line.split()[1:3]
                res_scale = float(size) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    if plain(fields[1]) in wanted:
                        names[fields[0]] = plain(fields[1])
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                key = names.get(fields[1], plain(fields[1]))
                net = key if key in wanted else None
                if net:
                    found[net] = {"total": float(fields[2]) * cap_scale, "ground": 0.0, "coupling": 0.0,
                                  "neighbours": 0, "resistance": 0.0, "resistors": 0}
                section = "net"
            elif net and line.startswith("*CAP"):
                section = "cap"
            elif net and line.startswith("*RES"):
                section = "res"
            elif net and line.startswith("*END"):
                net = None
            elif net and section in ("cap", "res") and line[:1].isdigit():
                fields = line.split()
                if section == "cap" and len(fields) == 3:
                    found[net]["ground"] += float(fields[2]) * cap_scale
                elif section == "cap" and len(fields) == 4:
                    found[net]["coupling"] += float(fields[3]) * cap_scale
                    found[net]["neighbours"] += 1
                elif section == "res" and len(fields) == 4:
                    found[net]["resistance"] += float(fields[3]) * res_scale
                    found[net]["resistors"] += 1
    return found


def def_nets(path, wanted):
    """Wire length per layer in um and vias per kind of each wanted net"""
    print(f"net_parasitics: reading {path}", file=sys.stderr)
    found = {}
    units = 1000.0
    net = None
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
            elif text.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if text.startswith("- "):
                name = plain(text.split()[1])
                net = name if name in wanted else None
                if net:
                    found[net] = {"length": collections.Counter(), "vias": collections.Counter()}
            if not net:
                continue
            match = re.match(r"^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)$", text)
            if match:
                layer, rest = match.groups()
                points = point.findall(rest)
                if len(points) == 2 and "RECT" not in rest:
                    (x0, y0), (x1, y1) = points
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    found[net]["length"][layer] += (abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))) / units
                via = re.search(r"\)\s+([A-Za-z]\w*)\s*;?$", rest)
                if via and via.group(1) != "RECT":
                    found[net]["vias"][via.group(1)] += 1
            if text.endswith(";"):
                net = None
    return found


def spef_totals(path):
    """Total capacitance in fF and resistance in ohm of every net"""
    print(f"net_parasitics: reading {path}", file=sys.stderr)
    names = {}
    totals = {}
    net = None
    section = None
    cap_scale = res_scale = 1.0
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                size, unit = line.split()[1:3]
                cap_scale = float(size) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                size, unit = line.split()[1:3]
                res_scale = float(size) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = plain(names.get(fields[1], fields[1]))
                totals[net] = [float(fields[2]) * cap_scale, 0.0, 0.0]
                section = None
            elif net is None and line.startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif net and line.startswith("*CAP"):
                section = "cap"
            elif net and line.startswith("*RES"):
                section = "res"
            elif net and line.startswith("*END"):
                net = None
            elif net and section and line[:1].isdigit():
                fields = line.split()
                if section == "res" and len(fields) == 4:
                    totals[net][1] += float(fields[3]) * res_scale
                elif section == "cap" and len(fields) == 4:
                    totals[net][2] += float(fields[3]) * cap_scale
    return totals


def summary(first, second):
    """Capacitance and resistance of the second SPEF against the first, by net size"""
    common = [name for name in first if name in second]
    if not common:
        sys.exit("net_parasitics: FAIL the two SPEF files have no net in common")
    print(f"{len(common)} nets in both, {len(first) - len(common)} only in the first, "
          f"{len(second) - len(common)} only in the second")
    print(f"{'total cap of the first (fF)':28s} {'nets':>7s} {'cap 1':>9s} {'cap 2':>9s} {'ratio':>6s} "
          f"{'coupling 1':>10s} {'coupling 2':>10s} {'R 1 ohm':>9s} {'R 2 ohm':>9s} {'ratio':>6s}")
    edges = [0, 0.5, 1, 2, 4, 8, 16, 32, 1e9]
    for low, high in zip(edges, edges[1:]):
        names = [name for name in common if low <= first[name][0] < high]
        if not names:
            continue
        sums = [sum(table[name][index] for name in names) for table in (first, second) for index in range(3)]
        cap_one, res_one, coupling_one, cap_two, res_two, coupling_two = sums
        label = f"{low:g} to {high:g}" if high < 1e9 else f"{low:g} and more"
        print(f"{label:28s} {len(names):7d} {cap_one:9.1f} {cap_two:9.1f} {cap_two / cap_one:6.3f} "
              f"{coupling_one:10.1f} {coupling_two:10.1f} {res_one:9.0f} {res_two:9.0f} "
              f"{(res_two / res_one if res_one else 0):6.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets", nargs="*")
    parser.add_argument("--summary", action="store_true", help="compare every net of the first two SPEF files")
    parser.add_argument("--spef", action="append", default=[], help="LABEL=PATH, one or more")
    parser.add_argument("--def", dest="def_file", type=Path)
    args = parser.parse_args()
    wanted = {plain(name) for name in args.nets}
    if args.summary:
        paths = [item.split("=", 1)[1] for item in args.spef]
        if len(paths) != 2:
            sys.exit("net_parasitics: FAIL --summary needs two --spef files")
        summary(spef_totals(paths[0]), spef_totals(paths[1]))
        return
    if not wanted:
        sys.exit("net_parasitics: FAIL name at least one net")

    tables = []
    for item in args.spef:
        label, path = item.split("=", 1)
        tables.append((label, spef_nets(path, wanted)))
    routes = def_nets(args.def_file, wanted) if args.def_file else {}

    # Print each net's figures side by side
    header = f"{'net':40s}"
    for label, _ in tables:
        header += f" | {label + ' total':>14s} {'ground':>7s} {'coupling':>8s} {'R ohm':>7s} {'Rs':>4s}"
    print(header)
    for name in args.nets:
        name = plain(name)
        line = f"{name[:40]:40s}"
        for label, table in tables:
            figures = table.get(name)
            if figures is None:
                line += f" | {'missing':>14s} {'':7s} {'':8s} {'':7s} {'':4s}"
                continue
            line += (f" | {figures['total']:14.3f} {figures['ground']:7.3f} {figures['coupling']:8.3f} "
                     f"{figures['resistance']:7.1f} {figures['resistors']:4d}")
        print(line)
        if name in routes:
            lengths = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(routes[name]["length"].items()))
            vias = ", ".join(f"{via} {count}" for via, count in sorted(routes[name]["vias"].items()))
            print(f"{'':40s}   wire um: {lengths or 'none'}; vias: {vias or 'none'}")
    missing = [name for name in wanted if not any(name in table for _, table in tables)]
    if missing:
        sys.exit(f"net_parasitics: FAIL {len(missing)} nets in no SPEF: {' '.join(sorted(missing)[:5])}")


if __name__ == "__main__":
    main()

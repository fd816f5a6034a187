#!/usr/bin/env python3
"""Slack gap between two timing sessions, path by path"""

import argparse
import csv
import statistics
import sys
from pathlib import Path


def read_table(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


def value(text):
    return None if text in ("NA", "", None) else float(text)


def read_session(folder, check):
    print(f"timing_gap: reading {folder}", file=sys.stderr)
    ends = {}
    for row in read_table(folder / f"{check}.tsv"):
        for key in ("slack", "arrival", "required", "capture_clock", "check"):
            row[key] = value(row[key])
        # Keep the worst path of an endpoint that ends paths of several groups
        if row["endpoint"] not in ends or row["slack"] < ends[row["endpoint"]]["slack"]:
            ends[row["endpoint"]] = row
    sinks = {row["pin"]: (float(row["early"]), float(row["late"])) for row in read_table(folder / "sinks.tsv")}
    if not ends or not sinks:
        sys.exit(f"timing_gap: FAIL {folder} has no {check} paths or no clock pins")
    return ends, sinks


def launch_clock(startpoint, sinks, check):
    instance = startpoint.rsplit("/", 1)[0]
    arrival = sinks.get(instance + "/CLK")
    if arrival is None:
        return None
    return arrival[1] if check == "setup" else arrival[0]


def difference(new, old):
    return None if new is None or old is None else new - old


def text(number, width=7):
    return f"{'-':>{width}s}" if number is None else f"{number:{width}.2f}"


def print_rst(rows, title, with_facts):
    columns = ["Endpoint", "Startpoint", "Flow", "Sign-off timer", "Gap", "Capture", "Launch", "Data"]
    if with_facts:
        columns += ["Sign-off table"]
    print(f"\n.. {title}\n\n.. csv-table::\n   :header: {', '.join(columns)}\n")
    for row in rows:
        cells = [f"``{row['endpoint']}``", f"``{row['startpoint']}``"]
        cells += [text(row[key], 1).strip() for key in ("flow", "signoff", "gap", "capture", "launch", "data")]
        if with_facts:
            cells.append(text(row["facts"], 1).strip())
        print("   " + ", ".join("" if cell == "-" else f'"{cell}"' if "," in cell else cell for cell in cells))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", type=Path, help="session on the repair stage's extraction")
    parser.add_argument("signoff", type=Path, help="session on the sign-off's SPEF")
    parser.add_argument("--check", choices=("setup", "hold"), required=True)
    parser.add_argument("--count", type=int, default=50)
    parser.add_argument("--facts", type=Path, help="the sign-off's own slack table (sta.tsv) for a third column")
    parser.add_argument("--rst", action="store_true", help="print the lists as reStructuredText tables")
    parser.add_argument("--target", type=float, help="sign-off slack in ps that the flow's margin must give")
    parser.add_argument("--window", type=float, default=20.0,
                        help="ps above the worst flow slack within which every endpoint's gap is summed up")
    args = parser.parse_args()

    flow, flow_sinks = read_session(args.flow, args.check)
    signoff, signoff_sinks = read_session(args.signoff, args.check)
    facts = {}
    if args.facts:
        side = "max" if args.check == "setup" else "min"
        with open(args.facts) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                kinds = (args.check, "output " + args.check, "recovery" if args.check == "setup" else "removal")
                if fields[0] == "slack" and fields[1] == side and fields[2] in kinds:
                    slack = float(fields[4]) * 1000
                    if fields[5] not in facts or slack < facts[fields[5]]:
                        facts[fields[5]] = slack
        print(f"timing_gap: {len(facts)} {side} slacks in {args.facts}", file=sys.stderr)

    # Split each gap into the capture clock, the launch clock, the data path and the rest
    def row_of(endpoint):
        one = flow.get(endpoint)
        two = signoff.get(endpoint)
        row = {"endpoint": endpoint, "startpoint": (one or two or {"startpoint": "?"})["startpoint"],
               "flow": one and one["slack"], "signoff": two and two["slack"], "gap": None, "capture": None,
               "launch": None, "data": None, "rest": None, "facts": facts.get(endpoint), "facts_gap": None}
        if one and row["facts"] is not None:
            row["facts_gap"] = row["facts"] - one["slack"]
        if one is None or two is None:
            return row
        row["gap"] = two["slack"] - one["slack"]
        row["capture"] = difference(two["capture_clock"], one["capture_clock"])
        row["launch"] = difference(launch_clock(two["startpoint"], signoff_sinks, args.check),
                                   launch_clock(one["startpoint"], flow_sinks, args.check))
        arrival = two["arrival"] - one["arrival"]
        row["data"] = arrival - row["launch"] if row["launch"] is not None else None
        if row["capture"] is not None:
            sign = -1 if args.check == "setup" else 1
            row["rest"] = row["gap"] - sign * (arrival - row["capture"])
        return row

    summaries = []
    orders = [("flow", [row["endpoint"] for row in sorted(flow.values(), key=lambda row: row["slack"])])]
    if facts:
        orders.append(("sign-off's own table", sorted(facts, key=facts.get)))
    else:
        orders.append(("sign-off", [row["endpoint"] for row in sorted(signoff.values(), key=lambda row: row["slack"])]))
    for label, order in orders:
        rows = [row_of(endpoint) for endpoint in order[: args.count]]
        if args.rst:
            print_rst(rows, f"{args.check}: the {len(rows)} worst endpoints by the {label}", bool(facts))
        print(f"\n{args.check}: the {len(rows)} worst endpoints by the {label} ({args.flow.name}, {args.signoff.name})")
        print(f"{'endpoint':58s} {'startpoint':36s} {'flow':>7s} {'signoff':>7s} {'gap':>7s} "
              f"{'capture':>7s} {'launch':>7s} {'data':>7s} {'rest':>7s}" + (f" {'facts':>7s} {'gap':>7s}" if facts else ""))
        for row in rows:
            print(f"{row['endpoint'][:58]:58s} {row['startpoint'][:36]:36s} {text(row['flow'])} {text(row['signoff'])} "
                  f"{text(row['gap'])} {text(row['capture'])} {text(row['launch'])} {text(row['data'])} "
                  f"{text(row['rest'])}" + (f" {text(row['facts'])} {text(row['facts_gap'])}" if facts else ""))
        for key, name in (("gap", "sign-off session"), ("facts_gap", "sign-off's own table")):
            gaps = [row[key] for row in rows if row[key] is not None]
            if gaps:
                summaries.append(f"{args.check}: {label} order, gap by the {name} on {len(gaps)} of {len(rows)} paths: "
                                 f"min {min(gaps):.2f}, median {statistics.median(gaps):.2f}, max {max(gaps):.2f} ps; "
                                 f"worst path {text(rows[0][key], 1)} ps")
    worst_flow = min(row["slack"] for row in flow.values())

    # Find the flow margin that lifts every path to the target at sign-off
    # A path of flow slack s and gap g ends at max(s, margin) + g once the
    # repair has run, so each path that misses the target asks for a margin
    # of target - g. Paths from input ports and register paths are apart.
    if args.target is not None:
        reference = facts if facts else {name: row["slack"] for name, row in signoff.items()}
        kinds = {}
        for endpoint, slack in reference.items():
            one = flow.get(endpoint)
            if one is None:
                continue
            gap = slack - one["slack"]
            kind = "from a port" if "/" not in one["startpoint"] else "to a port" if "/" not in endpoint else "register"
            entry = kinds.setdefault(kind, {"short": [], "gaps": []})
            entry["gaps"].append((gap, one["slack"], endpoint))
            if slack < args.target:
                entry["short"].append((args.target - gap, gap, one["slack"], slack, endpoint))
        print(f"{args.check}: margin for {args.target:.1f} ps at sign-off, by the "
              f"{'sign-off' + chr(39) + 's own table' if facts else 'sign-off session'}, {len(reference)} endpoints")
        for kind, entry in sorted(kinds.items()):
            near = sorted(gap for gap, flow_slack, name in entry["gaps"] if flow_slack < worst_flow + args.window)
            if near:
                print(f"{args.check}: {kind}: {len(near)} endpoints within {args.window:.0f} ps of the flow's worst, "
                      f"gap min {near[0]:.2f}, 5th percentile {near[max(0, int(0.05 * len(near)) - 1)]:.2f}, "
                      f"median {statistics.median(near):.2f} ps")
            short = sorted(entry["short"], reverse=True)
            if not short:
                print(f"{args.check}: {kind}: no endpoint under {args.target:.1f} ps")
                continue
            # Raise the margin while a path that the repair would lift has a smaller gap
            margin = short[0][0]
            while True:
                lifted = [gap for gap, flow_slack, name in entry["gaps"] if flow_slack < margin]
                wider = max([margin] + [args.target - gap for gap in lifted])
                if wider <= margin + 1e-9:
                    break
                margin = wider
            repaired = sum(1 for gap, flow_slack, name in entry["gaps"] if flow_slack < margin)
            print(f"{args.check}: {kind}: {len(short)} endpoints under {args.target:.1f} ps, margin {margin:.2f} ps "
                  f"(first asked by a gap of {short[0][1]:.2f} at {short[0][4]}, flow {short[0][2]:.2f}, "
                  f"sign-off {short[0][3]:.2f}); "
                  f"{repaired} endpoints under that margin on the flow's extraction")
            for needed, gap, flow_slack, slack, name in short[:8]:
                print(f"{args.check}:   {name[:60]:60s} flow {flow_slack:8.2f} sign-off {slack:8.2f} gap {gap:7.2f} "
                      f"margin {needed:6.2f}")

    # Sum up the gaps of every endpoint near the flow's worst slack
    # Repair leaves a wall of paths just above its margin, and the one among
    # them with the least gap sets the sign-off's worst slack.
    near = [row_of(endpoint) for endpoint, row in flow.items() if row["slack"] <= worst_flow + args.window]
    columns = [("sign-off session", "gap")]
    if facts:
        columns.append(("sign-off's own table", "facts_gap"))
    for label, key in columns:
        gaps = sorted(row[key] for row in near if row[key] is not None)
        if not gaps:
            sys.exit(f"timing_gap: FAIL no endpoint within {args.window} ps has a {label} slack")
        low = gaps[max(0, int(0.05 * len(gaps)) - 1)]
        print(f"{args.check}: {len(gaps)} endpoints within {args.window:.0f} ps of the flow's worst, gap by the {label}: "
              f"min {gaps[0]:.2f}, 5th percentile {low:.2f}, median {statistics.median(gaps):.2f}, max {gaps[-1]:.2f} ps")
    worst_signoff = min(row["slack"] for row in signoff.values())
    print()
    for line in summaries:
        print(line)
    print(f"{args.check}: worst slack {worst_flow:.2f} ps on the flow's extraction, {worst_signoff:.2f} ps on the "
          f"sign-off's SPEF, {worst_signoff - worst_flow:+.2f} ps"
          + (f"; the sign-off's own table {min(facts.values()):.2f} ps" if facts else ""))


if __name__ == "__main__":
    main()

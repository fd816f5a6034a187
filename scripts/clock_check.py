#!/usr/bin/env python3
"""Clock tree bounds of a release"""

import argparse
import re
import sys

NUMBER = r"([-+]?\d+(?:\.\d+)?)"
FLOPS = re.compile(rf"(\S+) (slow|fast): (\d+) flops, insertion mean {NUMBER} ps, min {NUMBER}, max {NUMBER}, skew {NUMBER} ps")
PORTS = re.compile(rf"(\S+) (slow|fast): (\d+) port registers, worst {NUMBER} ps from the mean at (\S+), limit {NUMBER} ps, (\d+) over: (pass|FAIL)")
MACRO = re.compile(rf"(\S+) (slow|fast): macro (\S+) at {NUMBER} ps, {NUMBER} ps from the flop mean")
OTHER = re.compile(r"(\S+ reaches no flop|\S+ at (slow|fast) has no propagated arrival|wrote \S+|\d+ limits missed)")
SLEW = re.compile(rf"clock slew: worst {NUMBER} ps at (\S+), (\d+) flop clock pins over {NUMBER} ps at SS")


class InputError(Exception):
    pass


def say(text):
    print(f"clock_check: {text}", flush=True)


# Read the clock report's lines
# The report file holds them bare, and a stage log holds them behind the
# prefix among other lines, so only prefixed lines are read from a log.
def read_clock_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    prefixed = [line for line in lines if line.startswith("clock_report: ")]
    body = [line[len("clock_report: "):] for line in prefixed] if prefixed else lines
    flops = {}
    ports = {}
    for number, line in enumerate(body, 1):
        if not line.strip():
            continue
        if match := FLOPS.fullmatch(line):
            clock, corner = match.group(1, 2)
            flops[clock, corner] = {"count": int(match.group(3)), "mean": float(match.group(4)),
                                    "min": float(match.group(5)), "max": float(match.group(6)),
                                    "skew": float(match.group(7))}
        elif match := PORTS.fullmatch(line):
            clock, corner = match.group(1, 2)
            ports[clock, corner] = {"count": int(match.group(3)), "worst": float(match.group(4)),
                                    "at": match.group(5)}
        elif MACRO.fullmatch(line) or OTHER.fullmatch(line):
            continue
        else:
            raise InputError(f"{path}: unparsed line {number}: {line}")
    if not flops:
        raise InputError(f"{path}: no insertion line")
    return flops, ports


# Read the last clock slew line of the repair stage's report or log
def read_slew(path):
    try:
        with open(path) as handle:
            lines = [re.sub(r"^eco: ", "", line) for line in handle.read().splitlines()]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    lines = [line for line in lines if line.startswith("clock slew: worst")]
    if not lines:
        return None
    match = SLEW.fullmatch(lines[-1])
    if not match:
        raise InputError(f"{path}: unparsed line: {lines[-1]}")
    return float(match.group(1)), match.group(2)


def main():
    parser = argparse.ArgumentParser(description="Hold the clock report of the final repair stage to the release bounds")
    parser.add_argument("report", help="the clock report, or a stage log with its lines")
    parser.add_argument("--repair-report", help="the repair stage's report with its clock slew lines, which must hold one")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--skew-ps", type=float, required=True, help="largest skew at SS")
    parser.add_argument("--mean-ss-ps", type=float, required=True, help="mean insertion at SS to hold")
    parser.add_argument("--mean-ff-ps", type=float, required=True, help="mean insertion at FF to hold")
    parser.add_argument("--mean-tolerance-ps", type=float, required=True)
    parser.add_argument("--port-ff-ps", type=float, required=True, help="largest offset of a port register at FF")
    parser.add_argument("--slew-ps", type=float, required=True, help="largest flop clock-pin slew at SS")
    args = parser.parse_args()

    # Read the reports
    try:
        flops, ports = read_clock_report(args.report)
        slew = read_slew(args.repair_report or args.report)
        if args.repair_report and slew is None:
            raise InputError(f"{args.repair_report}: no clock slew line after the repairs")
        for corner in ("slow", "fast"):
            if (args.clock, corner) not in flops:
                raise InputError(f"{args.report}: no insertion line for {args.clock} at {corner}")
        if (args.clock, "fast") not in ports:
            raise InputError(f"{args.report}: no port register line for {args.clock} at fast")
    except InputError as error:
        say(f"FAIL {error}")
        return 2
    say(f"read {args.report}" + (f" and {args.repair_report}" if args.repair_report else ""))

    # Compare each figure with its bound
    slow = flops[args.clock, "slow"]
    fast = flops[args.clock, "fast"]
    port = ports[args.clock, "fast"]
    checks = [
        ("skew at SS", slow["skew"], args.skew_ps,
         f"min {slow['min']:.1f}, max {slow['max']:.1f} ps"),
        ("mean insertion at SS", slow["mean"], args.mean_ss_ps + args.mean_tolerance_ps,
         f"{slow['mean'] - args.mean_ss_ps:+.1f} ps from {args.mean_ss_ps:.1f}"),
        ("mean insertion at FF", fast["mean"], args.mean_ff_ps + args.mean_tolerance_ps,
         f"{fast['mean'] - args.mean_ff_ps:+.1f} ps from {args.mean_ff_ps:.1f}"),
        ("port registers from the mean at FF", port["worst"], args.port_ff_ps,
         f"{port['count']} registers, worst at {port['at']}"),
    ]
    if slew is not None:
        checks.append(("flop clock-pin slew at SS", slew[0], args.slew_ps, f"worst at {slew[1]}"))
    else:
        say(f"note: {args.report} gives no flop clock-pin slew, so it is not judged")
    failures = 0
    for name, value, bound, detail in checks:
        verdict = "pass" if value <= bound + 1e-9 else "FAIL"
        failures += verdict == "FAIL"
        say(f"{verdict:<5} {args.clock} {name}: {value:.1f} ps, at most {bound:.1f} ps ({detail})")

    if failures:
        say(f"FAIL {failures} of {len(checks)} bounds missed")
        return 1
    say(f"pass  {len(checks)} bounds held")
    return 0


if __name__ == "__main__":
    sys.exit(main())

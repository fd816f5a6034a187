#!/usr/bin/env python3
# Judge of the mutant survivor runs

import argparse
import json
import re
import sys
from pathlib import Path

MONITORS = ("8", "10", "27", "93", "110")
MONITOR_LINE = re.compile(r"^survivor_monitor (\d+): (.*)$")
MEMORY_LINE = re.compile(r"^[0-9.]+ ns: final: memory compared, (\d+) words, (\d+) mismatches$")
PORT_LINE = re.compile(r"^\s*output\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")


class JudgeError(Exception):
    pass


def bench_runs(design_path):
    design = json.loads(Path(design_path).read_text())
    period = design["clocks"][0]["period_ns"]
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        name = ",".join(word.lstrip("+") for word in words)
        name = name[len("test="):] if name.startswith("test=") else name
        print(f"{name}\t{plusargs} +period_ns={period}")


def top_outputs(top_path):
    outputs = {}
    for line in Path(top_path).read_text().splitlines():
        match = PORT_LINE.match(line)
        if match:
            msb, lsb, name = match.groups()
            outputs[name] = int(msb) - int(lsb) + 1 if msb is not None else 1
    if not outputs:
        raise JudgeError(f"no output ports found in {top_path}")
    return outputs


def read_trace(path):
    """Return the field widths, the list of (cycle, values) changes and the end cycle."""
    if not path.is_file():
        raise JudgeError(f"missing trace {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("fields "):
        raise JudgeError(f"{path}: no field line")
    fields = []
    for item in lines[0].split()[2:]:
        name, width = item.split(":")
        fields.append((name, int(width)))
    digits = [(width + 3) // 4 for _, width in fields]
    changes = []
    end = None
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if words and words[0] == "end" and len(words) == 2 and end is None:
            end = int(words[1])
            continue
        if end is not None or len(words) != len(fields) + 1 or not words[0].isdigit() \
                or [len(word) for word in words[1:]] != digits:
            raise JudgeError(f"{path}:{number}: unparsed line")
        changes.append((int(words[0]), tuple(words[1:])))
    if end is None:
        raise JudgeError(f"{path}: no end line, so the run did not finish")
    return fields, changes, end


def compare_traces(reference, other):
    """Return (first differing cycle or None, differing field names, differing cycles)."""
    fields, changes_a, end_a = reference
    fields_b, changes_b, end_b = other
    if fields != fields_b:
        raise JudgeError("the two traces have different fields")
    cycles = sorted({cycle for cycle, _ in changes_a} | {cycle for cycle, _ in changes_b} | {end_a, end_b})
    index_a = index_b = 0
    value_a = value_b = None
    first = None
    names = []
    differing = 0
    for position, cycle in enumerate(cycles[:-1]):
        while index_a < len(changes_a) and changes_a[index_a][0] == cycle:
            value_a = changes_a[index_a][1]
            index_a += 1
        while index_b < len(changes_b) and changes_b[index_b][0] == cycle:
            value_b = changes_b[index_b][1]
            index_b += 1
        shown_a = value_a if cycle < end_a else None
        shown_b = value_b if cycle < end_b else None
        if shown_a != shown_b:
            differing += cycles[position + 1] - cycle
            if first is None:
                first = cycle
                if shown_a is None or shown_b is None:
                    names = ["end of run"]
                else:
                    names = [fields[i][0] for i in range(len(fields)) if shown_a[i] != shown_b[i]]
    return first, names, differing


def read_run(folder):
    """Return the bench verdict, memory figures and monitor counts of one run."""
    log = folder / "sim.log"
    status_file = folder / "status"
    if not log.is_file() or not status_file.is_file():
        raise JudgeError(f"{folder}: no log or exit status")
    status = int(status_file.read_text().strip())
    passed = failed = False
    memory = None
    monitors = {}
    for line in log.read_text(errors="replace").splitlines():
        if line == "BENCH PASS":
            passed = True
        elif line.startswith("BENCH FAIL"):
            failed = True
        match = MEMORY_LINE.match(line)
        if match:
            memory = (int(match.group(1)), int(match.group(2)))
        match = MONITOR_LINE.match(line)
        if match:
            words = match.group(2).split()
            if len(words) % 2 or match.group(1) in monitors:
                raise JudgeError(f"{log}: unparsed monitor line: {line}")
            monitors[match.group(1)] = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    missing = [number for number in MONITORS if number not in monitors]
    if missing:
        raise JudgeError(f"{log}: no summary of monitor {', '.join(missing)}")
    return {
        "status": status,
        "bench_pass": status == 0 and passed and not failed and memory is not None and memory[1] == 0,
        "bench_words": memory[0] if memory else 0,
        "monitors": monitors,
        "forbidden": sum(counts["forbidden"] for counts in monitors.values()),
    }


def load_runs(runs_path):
    runs = [line.split("\t")[0] for line in Path(runs_path).read_text().splitlines() if line.strip()]
    if not runs:
        raise JudgeError(f"no bench runs in {runs_path}")
    return runs


def check_fields(folder, outputs):
    core, _, _ = read_trace(folder / "trace.core")
    reg, _, _ = read_trace(folder / "trace.reg")
    traced = dict(core + reg)
    if traced != outputs:
        missing = sorted(set(outputs) - set(traced))
        extra = sorted(set(traced) - set(outputs))
        raise JudgeError(f"the trace does not hold the top's outputs (missing {missing}, extra {extra})")
    return len(traced)


def judge(args):
    root = Path(args.folder)
    runs = load_runs(args.runs)
    outputs = top_outputs(args.top)
    may_differ = {}
    for entry in args.may_differ:
        number, run = entry.split(":", 1)
        may_differ.setdefault(number, set()).add(run)
    for number, names in may_differ.items():
        unknown = names - set(runs)
        if unknown:
            raise JudgeError(f"mutant {number}: unknown runs {sorted(unknown)} may differ")

    # Frozen RTL
    frozen = {}
    fields_checked = check_fields(root / "frozen" / runs[0], outputs)
    print(f"judge: the trace holds all {fields_checked} outputs of the top")
    ok = True
    frozen_totals = {number: {} for number in MONITORS}
    for run in runs:
        result = read_run(root / "frozen" / run)
        result["traces"] = (read_trace(root / "frozen" / run / "trace.core"),
                            read_trace(root / "frozen" / run / "trace.reg"))
        frozen[run] = result
        for number, counts in result["monitors"].items():
            for key, value in counts.items():
                frozen_totals[number][key] = frozen_totals[number].get(key, 0) + value
        if not result["bench_pass"] or result["forbidden"]:
            ok = False
            print(f"judge: frozen RTL, {run}: bench {'passes' if result['bench_pass'] else 'FAILS'}, "
                  f"{result['forbidden']} forbidden monitor events")
    for number, totals in frozen_totals.items():
        print(f"frozen RTL: monitor {number}: " + " ".join(f"{key} {value}" for key, value in totals.items()))

    rows = []
    for number in args.mutants:
        folder = root / f"mutant_{number}"
        totals = {}
        bench_passes = 0
        forbidden = 0
        words = 0
        equal = []
        differ = []
        unexpected = []
        for run in runs:
            result = read_run(folder / run)
            bench_passes += result["bench_pass"]
            forbidden += result["forbidden"]
            words += result["bench_words"]
            for key, value in result["monitors"].get(number, {}).items():
                totals[key] = totals.get(key, 0) + value
            if not result["bench_pass"]:
                print(f"mutant {number}: {run}: the bench fails (exit status {result['status']})")
            if result["forbidden"]:
                print(f"mutant {number}: {run}: {result['forbidden']} forbidden monitor events")
            first = None
            for side, reference in zip(("core", "reg"), frozen[run]["traces"]):
                cycle, names, count = compare_traces(reference, read_trace(folder / run / f"trace.{side}"))
                if cycle is not None:
                    first = first or (side, cycle, names, count)
            if first is None:
                equal.append(run)
                continue
            side, cycle, names, count = first
            shown = ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
            allowed = run in may_differ.get(number, set())
            print(f"mutant {number}: {run}: outputs differ from clk_{side} cycle {cycle} in {count} cycles "
                  f"({shown}), {'which the review allows' if allowed else 'where the review says they do not'}")
            differ.append(run)
            if not allowed:
                unexpected.append(run)

        passed = bench_passes == len(runs) and forbidden == 0 and not unexpected
        ok = ok and passed
        own = " ".join(f"{key} {value}" for key, value in totals.items() if key != "forbidden")
        rows.append((number, f"{bench_passes}/{len(runs)}", f"{len(equal)}/{len(runs)}",
                     ", ".join(differ) or "none", own, str(forbidden), "pass" if passed else "FAIL"))
        print(f"mutant {number}: bench passes in {bench_passes} of {len(runs)} runs, "
              f"{words} memory words compared, outputs equal in {len(equal)}")

    # Verdict table
    header = ("Mutant", "Bench", "Equal", "Differing runs", "Own monitor over all runs", "Forbidden", "Verdict")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    print()
    for row in [header, tuple("-" * width for width in widths)] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    return 0 if ok else 1


def fires(args):
    root = Path(args.folder)
    runs = load_runs(args.runs)
    counts = {}
    for run in runs:
        result = read_run(root / run)
        if args.counter not in result["monitors"][args.monitor]:
            raise JudgeError(f"monitor {args.monitor} has no count {args.counter}")
        count = result["monitors"][args.monitor][args.counter]
        if count:
            counts[run] = count
    shown = ", ".join(f"{run} {count}" for run, count in counts.items()) or "no run"
    print(f"{root.name}: monitor {args.monitor} counts {args.counter} in {shown}")
    return 0 if counts else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("runs")
    runs.add_argument("design")
    judging = commands.add_parser("judge")
    judging.add_argument("folder")
    judging.add_argument("--runs", required=True)
    judging.add_argument("--top", required=True)
    judging.add_argument("--mutants", nargs="+", required=True)
    judging.add_argument("--may-differ", action="append", default=[], metavar="NUMBER:RUN")
    firing = commands.add_parser("fires")
    firing.add_argument("folder")
    firing.add_argument("--runs", required=True)
    firing.add_argument("--monitor", required=True, choices=MONITORS)
    firing.add_argument("--counter", required=True)
    args = parser.parse_args()
    try:
        if args.command == "runs":
            bench_runs(args.design)
            return 0
        if args.command == "fires":
            return fires(args)
        return judge(args)
    except (JudgeError, OSError, ValueError) as error:
        print(f"judge: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())

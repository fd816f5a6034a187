#!/usr/bin/env python3
"""Reduced ASAP7 platform without M8 and M9"""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# V7 goes too: it is the cut from M7 up to M8 and has nothing to land on.
REMOVED_LAYERS = ("V7", "M8", "V8", "M9", "V9")
REMOVED_METALS = ("M8", "M9")
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
LEFTOVER = re.compile(r"\b(V7|M8|M9|V8|V9|VIA78|VIA89|VIA9Pad|M8_M7|M9_M8|Pad_M9)\b")

# The stock DRC deck stays as it is so that its rules still apply. The
# layer colours and the extraction tables are kept whole, because a stray
# shape on M8 must still show, and M1 to M7 keep their layer numbers.
KEPT_WHOLE = ("drc/asap7.lydrc", "KLayout/asap7.lyp", "rcx_patterns.rules")

# Left out of the copy because the flow does not read it
LEFT_OUT = ("openlane",)

# Only these are scanned for leftover names; Liberty, GDS and models name no layers
SCANNED = ("lef", "KLayout", "openRoad", "config.mk", "setRC.tcl", "fastroute.tcl",
           "liberty_suppressions.tcl")

LYT_LEFS = ("lef/asap7_tech_1x_201209.lef",
            "lef/asap7sc7p5t_28_R_1x_220121a.lef",
            "lef/asap7sc7p5t_28_L_1x_220121a.lef",
            "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
            "lef/fakeram_256x128.lef",
            "lef/fakeram_32x46.lef")


class StackError(Exception):
    pass


def report(text):
    print(f"reduced_stack: {text}", flush=True)
    report.lines.append(text)


report.lines = []


def split_blocks(lines):
    """Yield (kind, name, first, last) for each top-level LAYER, VIA and VIARULE."""
    header = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)(\s|$)")
    index = 0
    while index < len(lines):
        match = header.match(lines[index])
        if not match or lines[index].rstrip().endswith(";"):
            index += 1
            continue
        kind, name = match.group(1), match.group(2)
        end = re.compile(rf"^\s*END\s+{re.escape(name)}\s*$")
        last = index + 1
        while last < len(lines) and not end.match(lines[last]):
            last += 1
        if last == len(lines):
            raise StackError(f"{kind} {name} at line {index + 1} has no END")
        yield kind, name, index, last
        index = last + 1


def layers_used(lines, first, last):
    used = set()
    for line in lines[first + 1:last]:
        match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if match:
            used.add(match.group(1))
    return used


def reduce_tech_lef(source, target):
    lines = source.read_text().splitlines(keepends=True)
    drop = set()
    removed = []

    # Find the blocks to remove
    for kind, name, first, last in split_blocks(lines):
        if kind == "LAYER":
            gone = name in REMOVED_LAYERS
        else:
            gone = bool(layers_used(lines, first, last) & set(REMOVED_METALS))
        if not gone:
            continue
        removed.append((kind, name, first + 1, last + 1))
        drop.update(range(first, last + 1))

        # Take the blank lines after a removed block with it
        after = last + 1
        while after < len(lines) and not lines[after].strip():
            drop.add(after)
            after += 1

    # Check that the kit still has what this script expects
    found_layers = {name for kind, name, _, _ in removed if kind == "LAYER"}
    missing = set(REMOVED_LAYERS) - found_layers
    if missing:
        raise StackError(f"{source} has no layer {', '.join(sorted(missing))}: the kit has changed")

    kept = [line for number, line in enumerate(lines) if number not in drop]
    target.write_text("".join(kept))

    for kind, name, first, last in removed:
        report(f"removed {kind} {name} (lines {first} to {last})")
    report(f"{TECH_LEF}: {len(lines)} lines in the kit, {len(kept)} kept, "
           f"{len(drop)} removed ({len(drop) - sum(l - f + 1 for _, _, f, l in removed)} of them blank)")
    if len(kept) + len(drop) != len(lines):
        raise StackError("line counts of the technology LEF do not add up")
    return removed


def drop_lines(source, target, pattern, label):
    lines = source.read_text().splitlines(keepends=True)
    kept = []
    for number, line in enumerate(lines, 1):
        if re.search(pattern, line):
            report(f"{label}: removed line {number}: {line.strip()}")
        else:
            kept.append(line)
    target.write_text("".join(kept))
    report(f"{label}: {len(lines)} lines in the kit, {len(kept)} kept")


def rewrite_lyt(source, target, root):
    text = source.read_text()
    original = text

    # Drop the removed layers from the LEF/DEF layer map
    entries = re.compile(r"'(?:V7|M8|M9|V8|V9)(?:\.LABEL|\.PIN)? : \d+/\d+';?")
    for entry in entries.findall(text):
        report(f"KLayout/asap7.lyt: removed layer map entry {entry.rstrip(';')}")
    text = entries.sub("", text)
    text = text.replace(";')", "')")

    # Drop connections and symbols that name them
    kept = []
    for line in text.splitlines(keepends=True):
        if re.search(r"<(connection|symbols)>.*\b(V7|M8|M9|V8|V9)\b", line):
            report(f"KLayout/asap7.lyt: removed {line.strip()}")
            continue
        kept.append(line)
    text = "".join(kept)

    # Point the LEF list and the layer colours at this copy
    lefs = "".join(f"<lef-files>{root / name}</lef-files>" for name in LYT_LEFS)
    text, count = re.subn(r"<lef-files>.*?</lef-files>", lefs, text, count=1)
    if count != 1:
        raise StackError("KLayout/asap7.lyt has no <lef-files> entry")
    text, count = re.subn(r"<base-path>.*?</base-path>", f"<base-path>{root / 'KLayout'}/</base-path>", text, count=1)
    if count != 1:
        raise StackError("KLayout/asap7.lyt has no <base-path> entry")
    report(f"KLayout/asap7.lyt: LEF paths and base path now point at {root}")

    if text == original:
        raise StackError("KLayout/asap7.lyt was not changed")
    target.write_text(text)


def link_tree(kit, root, done):
    for source in sorted(kit.rglob("*")):
        relative = source.relative_to(kit)
        if relative.parts[0] in LEFT_OUT:
            continue
        target = root / relative
        if source.is_dir():
            target.mkdir(parents=True, exist_ok=True)
        elif str(relative) not in done:
            target.parent.mkdir(parents=True, exist_ok=True)
            target.symlink_to(source)
    for name in LEFT_OUT:
        report(f"left out {name}/, which the flow does not read")


def scan_leftovers(root):
    leftovers = []
    for name in SCANNED:
        top = root / name
        files = [top] if top.is_file() else sorted(p for p in top.rglob("*") if p.is_file())
        for path in files:
            relative = str(path.relative_to(root))
            if relative in KEPT_WHOLE:
                continue
            for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
                if LEFTOVER.search(line):
                    leftovers.append(f"{relative}:{number}: {line.strip()[:100]}")
    return leftovers


def check_tech_lef(path):
    lines = path.read_text().splitlines(keepends=True)
    names = [(kind, name) for kind, name, _, _ in split_blocks(lines)]
    routing = []
    for kind, name, first, last in split_blocks(lines):
        if kind == "LAYER" and any(re.match(r"^\s*TYPE\s+ROUTING\s*;", l) for l in lines[first:last]):
            routing.append(name)
    report(f"routing layers left: {' '.join(routing)}")
    for kind, name in names:
        if name in REMOVED_LAYERS:
            raise StackError(f"{kind} {name} is still in {path}")


def build(kit, root):
    source_lef = kit / TECH_LEF
    if not source_lef.is_file():
        raise StackError(f"the kit's technology LEF {source_lef} is missing")

    # Start from an empty folder
    staging = root.with_name(root.name + ".partial")
    if staging.exists():
        shutil.rmtree(staging)
    for folder in ("lef", "KLayout", "openRoad"):
        (staging / folder).mkdir(parents=True)
    report(f"kit {kit}")

    # Reduce the technology LEF
    reduce_tech_lef(source_lef, staging / TECH_LEF)

    # Remove the layers from the RC settings and tracks
    drop_lines(kit / "setRC.tcl", staging / "setRC.tcl", r"-(layer|via)\s+(V7|M8|M9|V8|V9)\b", "setRC.tcl")
    drop_lines(kit / "openRoad/make_tracks.tcl", staging / "openRoad/make_tracks.tcl",
               r"^\s*make_tracks\s+(M8|M9)\b", "openRoad/make_tracks.tcl")

    # Rewrite the KLayout technology
    rewrite_lyt(kit / "KLayout/asap7.lyt", staging / "KLayout/asap7.lyt", root)

    # Link everything else
    done = {TECH_LEF, "setRC.tcl", "openRoad/make_tracks.tcl", "KLayout/asap7.lyt"}
    link_tree(kit, staging, done)
    for name in KEPT_WHOLE:
        report(f"kept whole: {name}")

    # Check the result
    check_tech_lef(staging / TECH_LEF)
    leftovers = scan_leftovers(staging)
    if leftovers:
        for line in leftovers:
            report(f"leftover: {line}")
        raise StackError(f"{len(leftovers)} lines still name M8, M9 or their vias")
    report("no line names M8, M9 or their vias outside the files kept whole")

    # Replace the previous copy
    if root.exists():
        shutil.rmtree(root)
    staging.rename(root)
    (root / "reduced_stack.log").write_text("\n".join(report.lines) + "\n")
    report(f"wrote {root}")


def main():
    repository = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Build the ASAP7 platform copy without M8 and M9.")
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--out", type=Path, default=repository / "build/platform/asap7_m7")
    arguments = parser.parse_args()
    try:
        build(arguments.kit.resolve(), arguments.out.absolute())
    except (StackError, OSError) as error:
        print(f"reduced_stack: FAILED: {error}", file=sys.stderr, flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

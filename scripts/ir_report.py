#!/usr/bin/env python3
"""IR drop report per rail"""

import argparse
import glob
import heapq
import os
import re
import struct
import sys
import time
import tomllib
import traceback
import zlib

import numpy as np
import pandas as pd

RAILS = {"VDD": 0.7, "VSS": 0.0}
SUPPLY = 0.7

# Sheet resistance (ohm/sq) and resistance per cut (ohm), as the sign-off sets them
SHEET = {1: 1.268, 2: 0.832, 3: 0.654, 4: 0.487, 5: 0.463, 6: 0.38, 7: 0.401}
CUT = {1: 17.2, 2: 17.2, 3: 17.2, 4: 11.8, 5: 11.8, 6: 8.2}

# A via with several resistors has its cuts shared out the way the analyser
# places nodes. A cut of a two-dimensional array joins the nearest node on the
# lower shape within LOWER_REACH_UM of its centre, else the node on a cut of its
# own, and joins the nearest node along the upper shape within UPPER_REACH_UM,
# else the one before it. A one-row array shares by the node at or before each
# cut. The distances were fitted on the first whole sign-off, where they give
# every via resistor of both rails at least one cut and no cut to a pair
# without a resistor.
LOWER_REACH_UM = 0.240
UPPER_REACH_UM = 0.250

AGREEMENT_PCT = 10.0
FEED_REACH_UM = 1.0
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class InputError(Exception):
    pass


def say(text):
    print(f"ir_report: {text}", flush=True)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def layers_of(column):
    numbers = np.array([layer_number(str(c)) for c in column.cat.categories], dtype=np.int64)
    return numbers[column.cat.codes.to_numpy()]


# Read the layout

def read_lef_blocks(paths, masters):
    blocks = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"name": words[1], "class": "", "size": None, "pins": {}} if words[1] in masters else None
                    pin = use = layer = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and not macro["class"]:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin, use, layer = words[1], None, None
                elif words[0] == "USE" and pin:
                    use = words[1].rstrip(";")
                elif words[0] == "LAYER" and pin:
                    layer = layer_number(words[1])
                elif words[0] == "RECT" and pin and use in ("POWER", "GROUND") and layer:
                    macro["pins"].setdefault(pin, []).append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == macro["name"]:
                        if macro["class"] == "BLOCK":
                            blocks[macro["name"]] = macro
                        macro = None
    return blocks


def place_box(box, size, origin, orient, units):
    width, height = size
    x0, y0, x1, y1 = box
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        x, y = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                "E": (y, width - x), "W": (height - y, x), "FE": (height - y, width - x), "FW": (y, x)}[orient]
        corners.append((origin[0] + round(x * units), origin[1] + round(y * units)))
    (ax, ay), (bx, by) = corners
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def parse_via_defs(text):
    vias = {}
    for statement in text.split(";"):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        rects, options, index = [], {}, 2
        while index < len(tokens):
            if tokens[index] != "+":
                index += 1
                continue
            key, index = tokens[index + 1], index + 2
            if key == "RECT":
                rects.append((tokens[index], *map(int, tokens[index + 1:index + 5])))
                index += 5
                continue
            values = []
            while index < len(tokens) and tokens[index] != "+":
                values.append(tokens[index])
                index += 1
            options[key] = values
        if "CUTSIZE" in options:
            bottom, cut, top = options["LAYERS"]
            cut_w, cut_h = map(int, options["CUTSIZE"])
            space_x, space_y = map(int, options["CUTSPACING"])
            rows, cols = map(int, options.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = map(int, options.get("ORIGIN", ["0", "0"]))
            span_x = cols * cut_w + (cols - 1) * space_x
            span_y = rows * cut_h + (rows - 1) * space_y
            for row in range(rows):
                for col in range(cols):
                    left = origin_x - span_x // 2 + col * (cut_w + space_x)
                    low = origin_y - span_y // 2 + row * (cut_h + space_y)
                    rects.append((cut, left, low, left + cut_w, low + cut_h))
        cuts = [r for r in rects if r[0].startswith("V")]
        metals = sorted({layer_number(name) for name in options.get("LAYERS", []) + [r[0] for r in rects]} - {None})
        if not cuts or len(metals) != 2:
            continue
        centers = np.array([((r[1] + r[3]) / 2, (r[2] + r[4]) / 2) for r in cuts])
        vias[tokens[1]] = {"level": metals[0], "cuts": centers}
    return vias


def parse_special_net(block):
    wires, vias = [], []
    for statement in re.split(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b", block)[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or layer_number(tokens[0]) is None:
            continue
        layer, half = layer_number(tokens[0]), int(tokens[1]) // 2
        points, index, last = [], 2, (0, 0)
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
                y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
                last = (x, y)
                points.append(last)
                index = tokens.index(")", index) + 1
            elif token == "+":
                index += 2
            elif points and re.match(r"[A-Za-z_]", token):
                vias.append((token, *points[-1]))
                index += 1
            else:
                index += 1
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            wires.append((layer, min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half))
    return wires, vias


def read_def(path, lef_paths):
    say(f"reading {path}")
    units, die, section = 1000, None, None
    via_text, components, special, record = [], [], [], ""
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    die = [int(v) for v in re.findall(r"-?\d+", text)]
                elif text.startswith("VIAS "):
                    section = "VIAS"
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif text.startswith("SPECIALNETS "):
                    section = "SPECIALNETS"
                elif text.startswith("NETS "):
                    break
            elif text.startswith("END " + section):
                section = None
            elif section == "VIAS":
                via_text.append(line)
            elif section == "COMPONENTS":
                record += " " + text
                if text.endswith(";"):
                    components.append(record)
                    record = ""
            else:
                special.append(line)
    if die is None or not special:
        raise InputError(f"{path} has no DIEAREA or no SPECIALNETS")

    # Place the power pins of the blocks
    masters = {record.split()[2] for record in components if len(record.split()) > 2}
    blocks = read_lef_blocks(lef_paths, masters)
    macros = []
    for record in components:
        words = record.split()
        if len(words) < 3 or words[2] not in blocks:
            continue
        match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", record)
        if not match:
            continue
        block = blocks[words[2]]
        origin, orient = (int(match.group(1)), int(match.group(2))), match.group(3)
        pins = {name: [(shape[0], *place_box(shape[1:], block["size"], origin, orient, units)) for shape in shapes]
                for name, shapes in block["pins"].items()}
        macros.append({"name": words[1], "box": place_box((0, 0, *block["size"]), block["size"], origin, orient, units),
                       "pins": pins})

    # Collect the special wiring of each rail
    nets = {}
    for block in re.split(r"\n\s*- ", "\n" + "".join(special))[1:]:
        name = block.split()[0]
        if name in RAILS:
            nets[name] = parse_special_net(block)
    return {"units": units, "die": die, "vias": parse_via_defs("".join(via_text)), "macros": macros, "nets": nets}


# Read the sign-off results

def check_file(path, header):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path} is empty")
    with open(path, "rb") as handle:
        first = handle.readline().decode(errors="replace").strip()
        handle.seek(-1, os.SEEK_END)
        if handle.read(1) != b"\n":
            raise InputError(f"{path} is truncated: its last line has no end")
    if first.split(",") != header:
        raise InputError(f"{path} has the header {first!r}, expected {','.join(header)}")


def read_csv_checked(path, header, numeric):
    check_file(path, header)
    try:
        kinds = {name: ("category" if "Layer" in name else str) for name in header if name not in numeric}
        table = pd.read_csv(path, dtype=kinds, keep_default_na=False, na_values=[""], low_memory=False)
    except (pd.errors.ParserError, UnicodeDecodeError, ValueError) as error:
        raise InputError(f"{path} cannot be parsed: {str(error).splitlines()[0]}")
    if list(table.columns) != header:
        raise InputError(f"{path} has columns {list(table.columns)}, expected {header}")
    if table.empty:
        raise InputError(f"{path} has no rows")
    bad = table.isna().any(axis=1).to_numpy().copy()
    for name in numeric:
        values = pd.to_numeric(table[name], errors="coerce")
        bad |= values.isna().to_numpy()
        table[name] = values
    for name in header:
        if "Layer" in name:
            known = np.array([layer_number(str(c)) is not None for c in table[name].cat.categories] + [False])
            bad |= ~known[table[name].cat.codes.to_numpy()]
    if bad.any():
        row = int(np.argmax(bad))
        raise InputError(f"{path} line {row + 2} fails to parse")
    return table


def nearest(points_x, points_y, query_x, query_y, cell):
    """Index of the nearest point within the 3x3 cells around each query, -1 if none"""
    key_of = lambda x, y: np.floor(x / cell).astype(np.int64) * (1 << 32) + np.floor(y / cell).astype(np.int64)
    keys = key_of(points_x, points_y)
    order = np.argsort(keys, kind="stable")
    keys = keys[order]
    best = np.full(len(query_x), -1)
    best_d = np.full(len(query_x), np.inf)
    for dx in (-cell, 0, cell):
        for dy in (-cell, 0, cell):
            wanted = key_of(query_x + dx, query_y + dy)
            low = np.searchsorted(keys, wanted)
            count = np.searchsorted(keys, wanted, "right") - low
            step = 0
            while True:
                live = np.nonzero(count > step)[0]
                if not len(live):
                    break
                candidate = order[low[live] + step]
                d = (points_x[candidate] - query_x[live]) ** 2 + (points_y[candidate] - query_y[live]) ** 2
                better = d < best_d[live]
                best_d[live[better]] = d[better]
                best[live[better]] = candidate[better]
                step += 1
    return best, np.sqrt(best_d)


# Rebuild the resistor network

def wire_widths(layer, x0, y0, x1, y1, wire, rects):
    width = np.zeros(len(layer))
    horizontal = np.abs(x1 - x0) >= np.abs(y1 - y0)
    for level in np.unique(layer[wire]):
        edges = np.nonzero(wire & (layer == level))[0]
        mid_x, mid_y = (x0[edges] + x1[edges]) / 2, (y0[edges] + y1[edges]) / 2
        by_x, by_y = np.argsort(mid_x), np.argsort(mid_y)
        sorted_x, sorted_y = mid_x[by_x], mid_y[by_y]
        low_x, high_x = np.minimum(x0[edges], x1[edges]), np.maximum(x0[edges], x1[edges])
        low_y, high_y = np.minimum(y0[edges], y1[edges]), np.maximum(y0[edges], y1[edges])
        for rect_layer, a, b, c, d in rects:
            if rect_layer != level:
                continue
            if c - a < d - b:
                pick = by_x[np.searchsorted(sorted_x, a - 1):np.searchsorted(sorted_x, c + 1, "right")]
            else:
                pick = by_y[np.searchsorted(sorted_y, b - 1):np.searchsorted(sorted_y, d + 1, "right")]
            pick = pick[(low_x[pick] >= a - 1) & (high_x[pick] <= c + 1) & (low_y[pick] >= b - 1) & (high_y[pick] <= d + 1)]
            across = np.where(horizontal[edges[pick]], d - b, c - a)
            width[edges[pick]] = np.maximum(width[edges[pick]], across)
    return width


def share_cuts(via_cuts, lower, upper, node_x, node_y, reach, reach_up):
    """Lower nodes, upper nodes and number of cuts of the pairs that one via's cuts join"""
    pairs = {}
    cuts = via_cuts[np.lexsort((via_cuts[:, 0], via_cuts[:, 1]))]
    lows, ups = sorted(set(lower)), sorted(set(upper))

    # Share a one-row array by the node at or before each cut
    axis = 0 if np.ptp(cuts[:, 1]) == 0 else 1 if np.ptp(cuts[:, 0]) == 0 else None
    if axis is not None and len(cuts) > 1:
        along = cuts[:, axis]
        coords = (node_x, node_y)[axis]
        picks = []
        for group in (lows, ups):
            group = np.array(sorted(group, key=lambda n: coords[n]))
            place = np.searchsorted(coords[group], along + 0.5, "right") - 1
            picks.append(group[np.clip(place, 0, len(group) - 1)])
        found, counts = np.unique(np.stack(picks, axis=1), axis=0, return_counts=True)
        return found[:, 0], found[:, 1], counts

    # Share a two-dimensional array cut by cut, lowest row first
    cut_points = {(round(x), round(y)) for x, y in cuts}
    standing = sorted((n for n in lows if (node_x[n], node_y[n]) not in cut_points), key=lambda n: (node_y[n], node_x[n]))
    own = [n for n in lows if (node_x[n], node_y[n]) in cut_points]
    apart = lambda nodes: np.hypot(cuts[:, :1] - node_x[nodes], cuts[:, 1:] - node_y[nodes])
    to_standing = apart(standing) if standing else np.zeros((len(cuts), 0))
    to_own = apart(own) if own else np.zeros((len(cuts), 0))
    to_up = apart(ups)
    up_axis = 0 if len(ups) > 1 and np.ptp(node_y[ups]) == 0 else 1 if len(ups) > 1 and np.ptp(node_x[ups]) == 0 else None
    if up_axis is not None:
        up_coords = (node_x, node_y)[up_axis][ups]
        gaps = np.abs(cuts[:, up_axis:up_axis + 1] - up_coords)
    made = []
    for index in range(len(cuts)):
        near_standing = np.nonzero(to_standing[index] <= reach)[0]
        near_made = [k for k in made if to_own[index, k] <= reach]
        here = np.nonzero(to_own[index] < 0.5)[0]
        if len(near_standing):
            a = standing[near_standing[0]]
        elif near_made:
            a = own[near_made[0]]
        elif len(here):
            made.append(here[0])
            a = own[here[0]]
        elif made:
            a = own[made[int(np.argmin(to_own[index, made]))]]
        else:
            a = standing[int(np.argmin(to_standing[index]))]
        if up_axis is None:
            b = ups[int(np.argmin(to_up[index]))]
        elif gaps[index].min() <= reach_up:
            b = ups[int(np.argmin(gaps[index]))]
        else:
            before = np.nonzero(up_coords <= cuts[index, up_axis])[0]
            b = ups[before[np.argmax(up_coords[before])]] if len(before) else ups[int(np.argmin(up_coords))]
        pairs[(a, b)] = pairs.get((a, b), 0) + 1
    found = np.array(list(pairs), dtype=np.int64).reshape(-1, 2)
    return found[:, 0], found[:, 1], np.array(list(pairs.values()))


def via_cut_counts(level, lower, upper, node_x, node_y, placed, via_defs, units):
    """Cuts on each via resistor; returns counts and the number of resistors given a guess"""
    counts = np.zeros(len(level))
    guessed = 0
    reach, reach_up = LOWER_REACH_UM * units, UPPER_REACH_UM * units
    count_nodes = np.int64(len(node_x))
    for cut_level in np.unique(level[level > 0]):
        edges = np.nonzero(level == cut_level)[0]
        instances = [(name, x, y) for name, x, y in placed if name in via_defs and via_defs[name]["level"] == cut_level]
        if not instances:
            counts[edges] = 1
            guessed += len(edges)
            continue

        # Match each resistor to the via whose cuts lie closest
        extent = {name: np.concatenate([via_defs[name]["cuts"].min(axis=0), via_defs[name]["cuts"].max(axis=0)])
                  for name in {name for name, _, _ in instances}}
        boxes = np.array([extent[name] for name, _, _ in instances])
        boxes += np.array([(x, y, x, y) for _, x, y in instances])
        mid_x = (node_x[lower[edges]] + node_x[upper[edges]]) / 2
        mid_y = (node_y[lower[edges]] + node_y[upper[edges]]) / 2
        owner = np.full(len(edges), -1)
        owner_d = np.full(len(edges), np.inf)
        cell = 2.0 * units
        first = (np.floor(boxes[:, :2] / cell) - 1).astype(np.int64)
        span = (np.floor(boxes[:, 2:] / cell) + 2).astype(np.int64) - first
        size = span[:, 0] * span[:, 1]
        cell_via = np.repeat(np.arange(len(boxes)), size)
        within = np.arange(size.sum()) - np.repeat(np.cumsum(size) - size, size)
        cell_key = ((first[cell_via, 0] + within // span[cell_via, 1]) * (1 << 32)
                    + first[cell_via, 1] + within % span[cell_via, 1])
        order = np.argsort(cell_key, kind="stable")
        cell_key, cell_via = cell_key[order], cell_via[order]
        edge_key = (np.floor(mid_x / cell) * (1 << 32) + np.floor(mid_y / cell)).astype(np.int64)
        low = np.searchsorted(cell_key, edge_key)
        count = np.searchsorted(cell_key, edge_key, "right") - low
        step = 0
        while True:
            live = np.nonzero(count > step)[0]
            if not len(live):
                break
            via = cell_via[low[live] + step]
            gap_x = np.maximum(0, np.maximum(boxes[via, 0] - mid_x[live], mid_x[live] - boxes[via, 2]))
            gap_y = np.maximum(0, np.maximum(boxes[via, 1] - mid_y[live], mid_y[live] - boxes[via, 3]))
            d = np.hypot(gap_x, gap_y)
            better = d < owner_d[live]
            owner[live[better]] = via[better]
            owner_d[live[better]] = d[better]
            step += 1

        # Give a lone resistor all the cuts of its via, and share the rest
        unmatched = owner < 0
        counts[edges[unmatched]] = 1
        guessed += int(unmatched.sum())
        matched = edges[~unmatched]
        owner = owner[~unmatched]
        per_via = np.bincount(owner, minlength=len(instances))
        lone = per_via[owner] == 1
        sizes = np.array([len(via_defs[name]["cuts"]) for name, _, _ in instances])
        counts[matched[lone]] = sizes[owner[lone]]
        shared = matched[~lone]
        order = np.argsort(owner[~lone], kind="stable")
        shared, shared_owner = shared[order], owner[~lone][order]
        bounds = np.searchsorted(shared_owner, np.arange(len(instances) + 1))
        for index in np.nonzero(per_via > 1)[0]:
            group = shared[bounds[index]:bounds[index + 1]]
            name, x, y = instances[index]
            cuts = via_defs[name]["cuts"] + (x, y)
            found_low, found_up, shares = share_cuts(cuts, lower[group].tolist(), upper[group].tolist(),
                                                     node_x, node_y, reach, reach_up)
            found = found_low * count_nodes + found_up
            order = np.argsort(found)
            wanted = lower[group] * count_nodes + upper[group]
            place = np.clip(np.searchsorted(found[order], wanted), 0, len(found) - 1)
            hit = found[order][place] == wanted
            counts[group] = np.where(hit, shares[order][place], 1)
            guessed += int((~hit).sum())
    return counts, guessed


def solve_drops(count, node0, node1, step, feeds):
    """Smallest sum of |I|*R from the feeds to every node, and the edge it came over"""
    ends = np.concatenate([node0, node1])
    order = np.argsort(ends, kind="stable")
    other = np.concatenate([node1, node0])[order]
    weight = np.concatenate([step, step])[order]
    edge_of = np.concatenate([np.arange(len(node0))] * 2)[order]
    start = np.searchsorted(ends[order], np.arange(count + 1))
    other_list, weight_list, start_list = other.tolist(), weight.tolist(), start.tolist()
    drop = [float("inf")] * count
    came = [-1] * count
    done = [False] * count
    heap = []
    for feed in feeds:
        drop[feed] = 0.0
        heap.append((0.0, feed))
    heapq.heapify(heap)
    while heap:
        value, node = heapq.heappop(heap)
        if done[node]:
            continue
        done[node] = True
        for k in range(start_list[node], start_list[node + 1]):
            nxt = other_list[k]
            total = value + weight_list[k]
            if total < drop[nxt]:
                drop[nxt] = total
                came[nxt] = k
                heapq.heappush(heap, (total, nxt))
    came = np.array(came)
    return np.array(drop), np.where(came >= 0, edge_of[np.maximum(came, 0)], -1), (start, other, edge_of)


def main_path(node, drop, current, came, node0, node1, adjacency):
    """Edges from a node back to a feed, each time over the upstream resistor with the most current"""
    start, other, edge_of = adjacency
    path = []
    for _ in range(len(drop)):
        if drop[node] <= 0:
            return path, node
        around = slice(start[node], start[node + 1])
        upstream = drop[other[around]] < drop[node]
        if upstream.any():
            edges = edge_of[around][upstream]
            edge = edges[np.argmax(current[edges])]
        else:
            edge = came[node]
        path.append(edge)
        node = node1[edge] if node0[edge] == node else node0[edge]
    raise InputError("the path to a feed point does not end")


def feed_contact(feed, drop, current, node0, node1, node_layer, adjacency):
    """Edges from a feed point down its largest current until the first via below the feed layer"""
    start, other, edge_of = adjacency
    edges, node = [], feed
    while node_layer[node] >= node_layer[feed]:
        around = slice(start[node], start[node + 1])
        downstream = drop[other[around]] > drop[node]
        if not downstream.any():
            break
        choices = edge_of[around][downstream]
        edge = choices[np.argmax(current[choices])]
        edges.append(edge)
        node = node1[edge] if node0[edge] == node else node0[edge]
    return edges, node


def routed_split(targets, drop, current, edge_class, classes, adjacency):
    """Drop of each target split by class, averaged over all its supply routes by their current"""
    start, other, edge_of = adjacency
    cone, stack = set(targets), list(targets)
    while stack:
        node = stack.pop()
        for k in range(start[node], start[node + 1]):
            up = other[k]
            if drop[up] < drop[node] and up not in cone:
                cone.add(up)
                stack.append(up)
    parts = {}
    for node in sorted(cone, key=lambda n: drop[n]):
        feeding = [k for k in range(start[node], start[node + 1]) if drop[other[k]] < drop[node]]
        share = [0.0] * classes
        weights = [current[edge_of[k]] for k in feeding]
        total = sum(weights)
        for k, weight in zip(feeding, weights):
            weight = weight / total if total > 0 else 1 / len(feeding)
            up = other[k]
            share = [a + weight * b for a, b in zip(share, parts[up])]
            share[edge_class[edge_of[k]]] += weight * (drop[node] - drop[up])
        parts[node] = share
    return [parts[node] for node in targets]


# Draw the drop map

FONT = {"0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
        "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
        "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
        "m": "000000111111101", "V": "101101101101010", "D": "110101101101110", "S": "111100111001111"}
COLORS = np.array([(20, 20, 120), (0, 90, 230), (0, 200, 220), (110, 220, 70), (250, 220, 0), (250, 120, 0), (190, 0, 0)])


def color_of(fraction):
    position = np.clip(fraction, 0, 1) * (len(COLORS) - 1)
    low = np.minimum(position.astype(int), len(COLORS) - 2)
    part = (position - low)[..., None]
    return (COLORS[low] * (1 - part) + COLORS[low + 1] * part).astype(np.uint8)


def draw_text(image, text, x, y, scale=2):
    for char in text:
        glyph = FONT.get(char, FONT[" "])
        for index, bit in enumerate(glyph):
            if bit == "1":
                row, col = divmod(index, 3)
                image[y + row * scale:y + (row + 1) * scale, x + col * scale:x + (col + 1) * scale] = 255
        x += 4 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def draw_map(path, net, die, units, points, macro_boxes, feeds, top):
    pixel = 1.0 * units
    width = int(np.ceil((die[2] - die[0]) / pixel))
    height = int(np.ceil((die[3] - die[1]) / pixel))
    field = np.full((height, width), -1.0)
    for (x0, y0, x1, y1), value in macro_boxes:
        c0, c1 = int((x0 - die[0]) / pixel), int(np.ceil((x1 - die[0]) / pixel))
        r0, r1 = int((y0 - die[1]) / pixel), int(np.ceil((y1 - die[1]) / pixel))
        field[r0:r1, c0:c1] = np.maximum(field[r0:r1, c0:c1], value)
    x, y, value = points
    cols = np.clip(((x - die[0]) / pixel).astype(int), 0, width - 1)
    rows = np.clip(((y - die[1]) / pixel).astype(int), 0, height - 1)
    np.maximum.at(field, (rows, cols), value)

    # Close the gaps between rows and cells, then enlarge twice
    for _ in range(2):
        grown = field.copy()
        grown[1:] = np.maximum(grown[1:], field[:-1])
        grown[:-1] = np.maximum(grown[:-1], field[1:])
        grown[:, 1:] = np.maximum(grown[:, 1:], field[:, :-1])
        grown[:, :-1] = np.maximum(grown[:, :-1], field[:, 1:])
        field = np.where(field < 0, grown, field)
    field = np.repeat(np.repeat(field[::-1], 2, axis=0), 2, axis=1)
    height, width = field.shape
    pixel /= 2
    image = np.where((field < 0)[..., None], np.uint8(60), color_of(field / top))

    # Mark the feed points
    for fx, fy in feeds:
        col = int((fx - die[0]) / pixel)
        row = height - 1 - int((fy - die[1]) / pixel)
        for d in range(-5, 6):
            for r, c in ((row + d, col), (row, col + d)):
                if 0 <= r < height and 0 <= c < width:
                    image[r, c] = 255

    # Add the scale below the map
    band = np.zeros((40, width, 3), np.uint8)
    band[4:16, 10:width - 10] = color_of(np.linspace(0, 1, width - 20))[None, :, :]
    draw_text(band, "0", 10, 22)
    label = f"{top * 1e3:.1f} mV"
    draw_text(band, label, width - 10 - 8 * len(label), 22)
    draw_text(band, net, width // 2 - 12, 22)
    write_png(path, np.concatenate([image, band]))


# Report one rail

def report_rail(net, args, layout, config, out_dir):
    units = layout["units"]
    nominal = RAILS[net]
    results = {"net": net, "lines": []}
    lines = results["lines"]
    started = time.time()

    # Read the currents and voltages
    current_path = os.path.join(args.results, f"{net}.current.csv")
    voltage_path = os.path.join(args.results, f"{net}.voltage.csv")
    currents = read_csv_checked(current_path, CURRENT_HEADER, CURRENT_HEADER[1:3] + CURRENT_HEADER[4:])
    voltages = read_csv_checked(voltage_path, VOLTAGE_HEADER, VOLTAGE_HEADER[3:])
    say(f"{net}: {len(currents)} resistors, {len(voltages)} instance pins")
    if net not in layout["nets"]:
        raise InputError(f"{args.def_file} has no special net {net}")
    sources = config.get("power", {}).get("sources", {}).get(net)
    if not sources:
        raise InputError(f"{args.config} lists no [power.sources] {net}")

    # Number the nodes
    layer0, layer1 = (layers_of(currents[name]) for name in ("Node0 Layer", "Node1 Layer"))
    coords = [np.rint(currents[c].to_numpy() * units).astype(np.int64)
              for c in ("Node0 X location", "Node0 Y location", "Node1 X location", "Node1 Y location")]
    x0, y0, x1, y1 = coords
    offset = min(layout["die"][0], layout["die"][1], x0.min(), y0.min(), x1.min(), y1.min())
    key0 = (layer0 << 52) | ((x0 - offset) << 26) | (y0 - offset)
    key1 = (layer1 << 52) | ((x1 - offset) << 26) | (y1 - offset)
    keys, index = np.unique(np.concatenate([key0, key1]), return_inverse=True)
    node0, node1 = index[:len(currents)], index[len(currents):]
    node_layer = keys >> 52
    node_x = ((keys >> 26) & ((1 << 26) - 1)) + offset
    node_y = (keys & ((1 << 26) - 1)) + offset
    current = currents["Current"].to_numpy()
    if (current < 0).any():
        raise InputError(f"{current_path} has negative currents")

    # Work out each resistance
    wire = layer0 == layer1
    special_wires, special_vias = layout["nets"][net]
    rects = list(special_wires)
    for macro in layout["macros"]:
        rects += macro["pins"].get(net, [])
    width = wire_widths(layer0, x0, y0, x1, y1, wire, rects)
    notes = []
    for level in np.unique(layer0[wire & (width == 0)]):
        lost = wire & (width == 0) & (layer0 == level)
        known = width[wire & (width > 0) & (layer0 == level)]
        if not len(known):
            raise InputError(f"no special wire of {net} on M{level} for {lost.sum()} resistors")
        width[lost] = known.min()
        notes.append(f"{lost.sum()} M{level} resistors lie outside every special wire, "
                     f"width taken as {known.min() / units:.3f} um")
    length = np.hypot(x1 - x0, y1 - y0)
    sheet = np.array([SHEET.get(level, np.nan) for level in range(max(SHEET) + 2)])
    resistance = np.zeros(len(current))
    if (layer0[wire] > max(SHEET)).any() or (np.abs(layer0 - layer1) > 1).any():
        raise InputError(f"{current_path} has a layer above M{max(SHEET)} or a via across two levels")
    resistance[wire] = sheet[layer0[wire]] * length[wire] / width[wire]
    level = np.where(wire, 0, np.minimum(layer0, layer1))
    lower = np.where(layer0 <= layer1, node0, node1)
    upper = np.where(layer0 <= layer1, node1, node0)
    cuts, guessed = via_cut_counts(level, lower, upper, node_x, node_y, special_vias, layout["vias"], units)
    cut_ohms = np.array([CUT.get(k, np.nan) for k in range(max(CUT) + 2)])
    resistance[~wire] = cut_ohms[level[~wire]] / cuts[~wire]
    if guessed:
        notes.append(f"{guessed} via resistors could not be matched to the cuts of a via and were given one cut")
    say(f"{net}: resistances set ({time.time() - started:.0f} s)")

    # Find the feed nodes
    feeds, feed_rows = [], []
    for layer_name, fx, fy in sources:
        on_layer = np.nonzero(node_layer == layer_number(layer_name))[0]
        if not len(on_layer):
            raise InputError(f"feed point {layer_name} ({fx}, {fy}) of {net}: no node on {layer_name}")
        d = np.hypot(node_x[on_layer] - fx * units, node_y[on_layer] - fy * units)
        if d.min() > FEED_REACH_UM * units:
            raise InputError(f"feed point {layer_name} ({fx}, {fy}) of {net} is {d.min() / units:.2f} um from the grid")
        feeds.append(on_layer[np.argmin(d)])
        feed_rows.append((layer_name, fx, fy))
    if len(set(feeds)) != len(feeds):
        raise InputError(f"two feed points of {net} land on one node")

    # Rebuild the node voltages
    drop, came, adjacency = solve_drops(len(keys), node0, node1, current * resistance, feeds)
    if not np.isfinite(drop).all():
        notes.append(f"{(~np.isfinite(drop)).sum()} nodes are not connected to a feed point")
        drop[~np.isfinite(drop)] = np.nan
    residual = current * resistance - np.abs(drop[node0] - drop[node1])
    say(f"{net}: node voltages rebuilt, largest node drop {np.nanmax(drop) * 1e3:.2f} mV ({time.time() - started:.0f} s)")

    # Match the instances to nodes
    csv_drop = np.abs(voltages["Voltage"].to_numpy() - nominal)
    inst_layer = layers_of(voltages["Layer"])
    inst_x = np.rint(voltages["X location"].to_numpy() * units)
    inst_y = np.rint(voltages["Y location"].to_numpy() * units)
    rebuilt = np.full(len(voltages), np.nan)
    inst_node = np.full(len(voltages), -1)
    for pin_layer in np.unique(inst_layer):
        rows = np.nonzero(inst_layer == pin_layer)[0]
        on_layer = np.nonzero(node_layer == pin_layer)[0]
        if not len(on_layer):
            continue
        found, d = nearest(node_x[on_layer].astype(float), node_y[on_layer].astype(float),
                           inst_x[rows], inst_y[rows], 0.5 * units)
        close = (found >= 0) & (d <= 0.5 * units)
        inst_node[rows[close]] = on_layer[found[close]]
        rebuilt[rows[close]] = drop[on_layer[found[close]]]

    # Take a block as the mean of its pin nodes nearest its reported point
    by_name = {macro["name"]: macro for macro in layout["macros"]}
    macro_boxes = []
    for row in np.nonzero(voltages["Instance"].isin(list(by_name)).to_numpy())[0]:
        macro = by_name[voltages["Instance"].iat[row]]
        macro_boxes.append((macro["box"], csv_drop[row]))
        chosen = []
        bx0, by0, bx1, by1 = macro["box"]
        near = np.nonzero((node_x >= bx0) & (node_x <= bx1) & (node_y >= by0) & (node_y <= by1))[0]
        for pin_layer, a, b, c, d in macro["pins"].get(net, []):
            inside = near[(node_layer[near] == pin_layer) & (node_x[near] >= a) & (node_x[near] <= c)
                          & (node_y[near] >= b) & (node_y[near] <= d)]
            if len(inside):
                chosen.append(inside[np.argmin(np.hypot(node_x[inside] - inst_x[row], node_y[inside] - inst_y[row]))])
        if chosen:
            rebuilt[row] = np.nanmean(drop[chosen])
            inst_node[row] = chosen[int(np.argmax(drop[chosen]))]
    matched = ~np.isnan(rebuilt)

    # Worst instances and the agreement
    ranking = np.argsort(-csv_drop, kind="stable")
    worst = ranking[0]
    worst_pct = csv_drop[worst] / SUPPLY * 100
    results.update(worst_mv=csv_drop[worst] * 1e3, worst_pct=worst_pct, over=worst_pct > args.limit_pct)
    if not matched[worst]:
        raise InputError(f"{net}: the worst instance {voltages['Instance'].iat[worst]} has no node in the grid")
    agreement = (rebuilt[worst] - csv_drop[worst]) / csv_drop[worst] * 100
    results["agreement"] = agreement
    error = (rebuilt[matched] - csv_drop[matched]) * 1e3
    say(f"{net}: worst {csv_drop[worst] * 1e3:.2f} mV ({worst_pct:.2f} %) at {voltages['Instance'].iat[worst]}, "
        f"rebuilt {rebuilt[worst] * 1e3:.2f} mV ({agreement:+.2f} %)")

    # Current into each feed point and the drop at its contact
    start, other, edge_of = adjacency
    feed_current = np.array([current[edge_of[start[feed]:start[feed + 1]]].sum() for feed in feeds])
    contact_edges, contact_drop = [], []
    for feed in feeds:
        edges, landing = feed_contact(feed, drop, current, node0, node1, node_layer, adjacency)
        contact_edges += edges
        contact_drop.append(drop[landing])
    contact_drop = np.array(contact_drop)

    # Split the drop by class, along the main path and over all routes
    order = ["feed", "M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]
    edge_class = np.where(wire, 2 * (8 - layer0), 2 * (8 - level) - 1) - 1
    edge_class[contact_edges] = 0
    if (edge_class < 0).any() or (edge_class >= len(order)).any():
        raise InputError(f"{current_path} has a layer outside M1 to M7")

    def along_path(node):
        path, feed = main_path(node, drop, current, came, node0, node1, adjacency)
        parts = np.zeros(len(order))
        np.add.at(parts, edge_class[path], np.abs(drop[node0[path]] - drop[node1[path]]))
        return parts, feed, (current[path] * resistance[path]).sum(), path
    worst_parts, worst_feed, worst_ir, worst_path = along_path(inst_node[worst])
    ten = [row for row in ranking[:10] if inst_node[row] >= 0]
    routed = np.array(routed_split([inst_node[row] for row in ten], drop, current, edge_class.tolist(), len(order), adjacency))
    feed_index = feeds.index(worst_feed)
    say(f"{net}: drop split along the paths to the feed points ({time.time() - started:.0f} s)")

    # Write the section of this rail
    verdict = "OVER LIMIT" if results["over"] else "within limit"
    lines += [f"Rail {net}: {verdict}", ""]
    lines += [f"Worst drop {csv_drop[worst] * 1e3:.2f} mV ({worst_pct:.2f} % of {SUPPLY} V, limit {args.limit_pct:g} %) "
              f"at ({voltages['X location'].iat[worst]:.3f}, {voltages['Y location'].iat[worst]:.3f}) um, "
              f"instance {voltages['Instance'].iat[worst]}.", ""]
    lines += ["Rebuilt network", ""]
    lines += [f"    resistors               {len(current)}",
              f"    nodes                   {len(keys)}",
              f"    feed points             {len(feeds)}",
              f"    largest node drop       {np.nanmax(drop) * 1e3:.2f} mV",
              f"    worst instance, rebuilt {rebuilt[worst] * 1e3:.2f} mV, {agreement:+.2f} % from the sign-off value",
              f"    instances matched       {matched.sum()} of {len(voltages)}",
              f"    instance error          mean {error.mean():+.3f} mV, 99.9 % within "
              f"{np.percentile(np.abs(error), 99.9):.3f} mV, largest {np.abs(error).max():.3f} mV",
              f"    loop residual           {np.nansum(residual) / np.nansum(current * resistance) * 100:.2f} % "
              "of the summed I*R",
              ""]
    lines += [f"    note: {note}" for note in notes] + ([""] if notes else [])
    lines += ["Drop split by layer and via", "",
              "The feed contact is the M7 strap from a feed point along its largest current to the first via "
              "down, and that via. The path column follows the largest current back from the worst instance "
              f"({len(worst_path)} resistors, ending at the feed point {feed_rows[feed_index][0]} "
              f"({feed_rows[feed_index][1]:.3f}, {feed_rows[feed_index][2]:.3f}), summed I*R "
              f"{worst_ir * 1e3:.2f} mV). The routes columns average every supply route of an instance, "
              f"weighted by its current, for the worst instance and the {len(ten)} worst.", "",
              "    class   path mV      %   routes mV      %   10 worst mV      %",
              "    -----   -------   ----   ---------   ----   -----------   ----"]
    mean_routed = routed.mean(axis=0)
    for index, name in enumerate(order):
        values = (worst_parts[index], routed[0][index], mean_routed[index])
        if max(values) < 5e-6:
            continue
        lines.append(f"    {name:<5}   {values[0] * 1e3:7.2f}   {values[0] / worst_parts.sum() * 100:4.1f}"
                     f"   {values[1] * 1e3:9.2f}   {values[1] / routed[0].sum() * 100:4.1f}"
                     f"   {values[2] * 1e3:11.2f}   {values[2] / mean_routed.sum() * 100:4.1f}")
    lines += [f"    total   {worst_parts.sum() * 1e3:7.2f}  100.0   {routed[0].sum() * 1e3:9.2f}  100.0"
              f"   {mean_routed.sum() * 1e3:11.2f}  100.0", ""]

    # List the path from the feed in stretches of one class
    stretches = []
    node = worst_feed
    for edge in reversed(worst_path):
        after = node1[edge] if node0[edge] == node else node0[edge]
        name = order[edge_class[edge]]
        gain = drop[after] - drop[node]
        if stretches and stretches[-1][0] == name:
            stretches[-1][2] = after
            stretches[-1][3] += gain
        else:
            stretches.append([name, node, after, gain])
        node = after
    lines += ["The path from the feed point to the worst instance:", "",
              "    class     from x     from y       to x       to y      mV   drop mV",
              "    -----   --------   --------   --------   --------   -----   -------"]
    for name, first, last, gain in stretches:
        lines.append(f"    {name:<5}   {node_x[first] / units:8.3f}   {node_y[first] / units:8.3f}   "
                     f"{node_x[last] / units:8.3f}   {node_y[last] / units:8.3f}   {gain * 1e3:5.2f}   {drop[last] * 1e3:7.2f}")
    lines.append("")
    lines += ["Top 20 instances by drop", "",
              "    rank   drop mV      %   rebuilt mV          x          y   instance",
              "    ----   -------   ----   ----------   --------   --------   --------"]
    for rank, row in enumerate(ranking[:20], 1):
        lines.append(f"    {rank:4d}   {csv_drop[row] * 1e3:7.2f}   {csv_drop[row] / SUPPLY * 100:4.2f}   "
                     f"{rebuilt[row] * 1e3:10.2f}   {voltages['X location'].iat[row]:8.3f}   "
                     f"{voltages['Y location'].iat[row]:8.3f}   {voltages['Instance'].iat[row]}")
    lines += ["", "Current into the feed points", "",
              f"The {len(feeds)} feed points carry {feed_current.sum() * 1e3:.1f} mA in all, "
              f"from {feed_current.min() * 1e3:.2f} to {feed_current.max() * 1e3:.2f} mA each "
              f"(mean {feed_current.mean() * 1e3:.2f} mA). The contact column is the drop across the feed "
              f"contact, from {contact_drop.min() * 1e3:.2f} to {contact_drop.max() * 1e3:.2f} mV.", "",
              "    layer          x          y      mA   contact mV",
              "    -----   --------   --------   -----   ----------"]
    for (layer_name, fx, fy), value, contact in zip(feed_rows, feed_current, contact_drop):
        mark = "   largest" if value == feed_current.max() else ""
        lines.append(f"    {layer_name:<5}   {fx:8.3f}   {fy:8.3f}   {value * 1e3:5.2f}   {contact * 1e3:10.2f}{mark}")

    # Draw the map
    picture = os.path.join(out_dir, f"{net}.drop.png")
    cells = ~voltages["Instance"].isin(list(by_name)).to_numpy()
    draw_map(picture, net, layout["die"], units, (inst_x[cells], inst_y[cells], csv_drop[cells]), macro_boxes,
             [(fx * units, fy * units) for _, fx, fy in feed_rows], max(csv_drop[worst], 1e-6))
    lines += ["", f"Drop map: {picture}", ""]
    say(f"{net}: map written to {picture} ({time.time() - started:.0f} s)")
    return results


def find_lefs(config, config_path, extra):
    """Every LEF beside those of the configuration, whose paths start at the project's root"""
    root = os.path.dirname(os.path.dirname(os.path.abspath(config_path)))
    paths = []
    for entry in config.get("platform", {}).get("lef", []):
        folder = os.path.dirname(entry)
        if not os.path.isdir(folder):
            folder = os.path.join(root, folder)
        paths += glob.glob(os.path.join(folder, "*.lef"))
    return sorted(set(paths + list(extra)))


def main():
    parser = argparse.ArgumentParser(description="IR drop per rail from the sign-off's voltage and current files.")
    parser.add_argument("--results", required=True, help="folder with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--config", default="signoff/humenne_l1d.toml", help="sign-off configuration with [power.sources]")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="largest drop, % of the supply")
    parser.add_argument("--out", required=True, help="folder for the report and the maps")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files for block pins")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "ir_report.txt")

    # Check the files of every rail before the long work
    failures = []
    for net in RAILS:
        for kind, header in (("voltage", VOLTAGE_HEADER), ("current", CURRENT_HEADER)):
            try:
                check_file(os.path.join(args.results, f"{net}.{kind}.csv"), header)
            except (InputError, OSError) as error:
                failures.append(f"{net}: {error}")
    if failures:
        with open(report, "w") as handle:
            handle.write("IR drop report\n\n" + "".join(f"FAIL {failure}\n" for failure in failures))
        for failure in failures:
            say(f"FAIL {failure}")
        say("FAIL")
        return 2

    # Read the configuration and the layout
    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        if not os.path.isfile(args.def_file):
            raise InputError(f"{args.def_file} is missing")
        layout = read_def(args.def_file, find_lefs(config, args.config, args.lef))
    except (InputError, OSError, tomllib.TOMLDecodeError) as error:
        with open(report, "w") as handle:
            handle.write(f"IR drop report\n\nFAIL {error}\n")
        say(f"FAIL {error}")
        return 2

    # Report every rail
    rails = []
    for net in RAILS:
        try:
            rails.append(report_rail(net, args, layout, config, args.out))
        except (InputError, OSError) as error:
            failures.append(f"{net}: {error}")
            say(f"FAIL {error}")
    disagree = [rail for rail in rails if abs(rail["agreement"]) > AGREEMENT_PCT]
    over = [rail for rail in rails if rail["over"]]

    # Write the report
    head = ["IR drop report", "",
            f"Results {args.results}, layout {args.def_file}, feed points from {args.config}.",
            f"Limit {args.limit_pct:g} % of {SUPPLY} V ({args.limit_pct / 100 * SUPPLY * 1e3:.1f} mV). "
            f"The rebuilt drop at the worst instance must agree with the sign-off within {AGREEMENT_PCT:g} %.", "",
            "    rail   worst mV      %   rebuilt   verdict",
            "    ----   --------   ----   -------   -------"]
    for rail in rails:
        verdict = "DISAGREES" if rail in disagree else "OVER" if rail["over"] else "ok"
        head.append(f"    {rail['net']:<4}   {rail['worst_mv']:8.2f}   {rail['worst_pct']:4.2f}   "
                    f"{rail['agreement']:+6.2f}%   {verdict}")
    for failure in failures:
        head.append(f"    FAIL {failure}")
    with open(report, "w") as handle:
        handle.write("\n".join(head + [""] + [line for rail in rails for line in rail["lines"]]) + "\n")
    say(f"report written to {report} ({time.time() - started:.0f} s)")

    # Set the exit status
    if failures or disagree:
        for rail in disagree:
            say(f"FAIL {rail['net']}: rebuilt drop is {rail['agreement']:+.2f} % from the sign-off value")
        say("FAIL")
        return 2
    if over:
        say("OVER " + ", ".join(f"{rail['net']} {rail['worst_pct']:.2f} %" for rail in over) + f" > {args.limit_pct:g} %")
        return 1
    say("PASS every rail within the limit")
    return 0


if __name__ == "__main__":
    # Exit 2 on a crash too, since 1 means a drop over the limit
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        say("FAIL the report crashed")
        sys.exit(2)
